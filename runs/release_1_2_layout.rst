Release 1.2 layout: scan order, tree slew, hold repair and gated membership rows
================================================================================

Runs ``r12-1`` to ``r12-5`` laid out the folded release 1.1 RTL with the changes below,
each from synthesis to the final stage at 8 layout threads. The record of the hold
buffers on the release 1.1 layout gives the starting point: chain neighbours on different
leaf nets, the 10 ps hold margin on placement estimates, and the input port paths, which
get no common clock path.

Figures come from the flow's own reports (``cell_kinds.txt``, the stage slack summaries,
and ``checks/clock_report.tcl`` at SS on the final layout), except power, which is
sign-off's power check (``signoff run ... --only power``) on the final layout of the run
named. Power figures rest on the SRAMs' typical-only views and are estimates.

Changes
-------

- ``r12-1``. The constraints hold every clock-tree pin to 75 ps. A new stage after the
  tree (``flow/scan_order.tcl``) walks each clock tree and orders the chains leaf net by
  leaf net between their kept end registers. Hold repair leaves the tree stage and runs
  on global routes with 5 ps, the ECO keeps 3 ps on extracted wires, and setup repair
  aims at 0 before routing. The tree builder gets a 65 ps aim, the trunk is BUFx16f, and
  clock gates step up a size where their loads see more than the aim.
- ``r12-2``. Builder aim 60 ps, because routing added up to 14% to the estimate of
  ``r12-1``.
- ``r12-3``. Tree buffers left without loads by the feed choices are removed.
- ``r12-4``. RTL: each row of 16 membership bits of an epoch slot is clocked through a
  gate of its own (256 gates). Hold repair may use the HB delay cells.
- ``r12-5``. The port register feeds are tried again one by one with the others in
  place, and a tree buffer that the feeds overload takes the next size.

Two other tries changed nothing and were dropped. ``repair_timing -recover_power 100``
at the tree stage left the layout of ``r12-3`` identical. Synthesis with inferred clock
gates found enables for 91 register bits in all and none in the membership matrix, whose
next state is an AND-OR of the pending updates and not a multiplexer.

Scan order
----------

At the tree stage of ``r12-1``, FF, placement estimates, before any hold repair, from
``flow/stage_hold.tcl`` on the ``cts`` and ``scan_order`` databases and from the stage's
own log:

=================================================  ================  ================
Figure                                             stitched order    tree order
=================================================  ================  ================
links whose two flops share a leaf net             9,370 of 22,109   21,233 of 22,109
SI pins with hold slack under 0 ps                 4,078             70
SI pins with hold slack under 10 ps                7,898             116
D pins with hold slack under 0 ps                  4,608             4,600
=================================================  ================  ================

.. code-block:: text

   make stage-hold HOLD_STAGE=scan_order HOLD_CORNER=fast
   hold scan_order fast SI: 22173 timed, 70 under 0 ps, 73 under 3 ps, 78 under 5 ps, 116 under 10 ps
   hold scan_order fast D: 22173 timed, 4600 under 0 ps, 4651 under 3 ps, 4692 under 5 ps, 5003 under 10 ps

The D pins are not helped by the order: their worst paths come from input ports and from
pipeline copies between gated branches (``mrg_tag`` to ``ret_tag``, ``member`` to
``row_held``). Cutting the tree walk into even pieces adds scan wire. On ``r12-3`` the
links total 96.7 mm against 77.5 mm for the stitched order, because every chain still
returns to its end register in the north-west, up to 442 um away.

Tree slew and port registers
----------------------------

============  ===================  =============================  ================================
Run           worst tree slew, SS  where                          port registers from the mean, SS
============  ===================  =============================  ================================
release-3     129.3 ps             buffer input                   -18.4 to +27.9 ps
``r12-1``     75.1 ps              buffer input                   -30.0 to +18.6 ps
``r12-2``     63.5 ps              trunk buffer input             -29.0 to +29.1 ps
``r12-4``     77.2 ps              ingress gate clock pins        -19.5 to +31.5 ps
``r12-5``     67.6 ps              ingress gate clock pin         -20.4 to +26.7 ps
============  ===================  =============================  ================================

On ``r12-1`` the own clock report failed on 75.1 ps at one buffer input and on one drain
register 30.0 ps early. With the tighter aim ``r12-2`` passed. On ``r12-4`` seven ingress
queue gates had chosen the same leaf net for their feed. Chosen side by side, each had
looked right alone, but together they slowed that net and its neighbours:

.. code-block:: text

   Port feeds: -7.3 18.2 -7.1 26.8 -6.4 -9.6 -7.7 -10.2 -7.5 -10.4 3.1 2.8 -2.6 ps after the choices, measured together
   func SS: FAIL: clk slew 77.2 ps at u_ingress.g_entry[0].u_gate.u_icg/CLK (gate), over the SDC's 75.0
   func SS: FAIL: port register u_ingress.g_entry[1].barrier$_DFF_P_/CLK of clk arrives +31.5 ps from the mean, over 30.0

After the one-by-one pass of ``r12-5`` the same feeds measured together came out at
``-7.0 17.1 -11.0 -11.6 -10.4 -13.6 -11.7 -14.1 -11.4 -14.4 4.5 4.3 -2.8`` ps, and three
tree buffers took the next size. The ``clk`` mean insertion at SS fell from 496.2 ps on
release-3 to 465.3 ps on ``r12-5``.

Cells, hold and power
---------------------

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          release-3   ``r12-1``   ``r12-2``   ``r12-4``   ``r12-5``
==============================  ==========  ==========  ==========  ==========  ==========
placed cells                    125,497     102,353     103,239     100,532     100,331
cell area (um2)                 16,632.9    14,811.2    14,836.0    14,670.9    14,576.2
hold buffers                    34,457      11,709      12,531      8,913       8,723
hold buffers on SI pins         20,791      440         486         302         282
hold buffers on D pins          10,380      7,840       10,382      7,273       6,991
hold buffers on SRAM inputs     599         1,470       264         1,022       1,084
clock tree cells                930         1,056       1,131       1,335       1,335
setup at SS, ECO (ps)           +50.7       +25.2       +27.2       +5.7        +30.5
hold at FF, ECO (ps)            +9.5        +8.7        +8.5        +8.6        +8.6
power, sign-off (mW)            179.8       179.2                   172.4
==============================  ==========  ==========  ==========  ==========  ==========

The release-3 column is sign-off's count for cells and area, and the cell-kinds report of
the release 1.0 layout for the kinds. ``r12-3`` came out at 14,964.4 um2 with 13,705
hold buffers; the hold repair's count moves by some 10% between runs that differ only a
little. Without the delay cells the gated RTL took 14,965 hold buffers and 15,235.6 um2
(over the goal), against 8,913 and 14,670.9 um2 with them.

Power by kind of cell, from ``power/instances.tsv`` of sign-off's power check (mW):

=================  =========  =========  =========
Kind               release-3  ``r12-1``  ``r12-4``
=================  =========  =========  =========
flops              13.97      14.02      8.94
clock tree         6.60       6.74       5.54
clock gates        0.02       0.02       0.14
hold buffers       1.79       1.02       0.45
repair             3.03       3.05       3.04
other logic        1.19       1.31       1.21
port buffers       0.46       0.41       0.42
SRAMs, Liberty     68.71      68.67      68.70
=================  =========  =========  =========

The SRAM row leaves out the 84 mW that the specification adds for the macros. The scan
order and the hold settings of ``r12-1`` saved 0.5 mW, short of the 2.3 mW that the goal
asks. The 4,096 membership flops alone drew 5.2 mW on ``r12-1``, 1.26 uW each, as every
free-running scan flop does, although a row changes only when one of its lines is
allocated or issued. Gated by row they brought the flops to 8.94 mW.

Not run
-------

- ``r12-2`` and ``r12-3`` had no power check; ``r12-5`` had none before the release run,
  which measures it.
- Sign-off's slack and electrical checks ran on ``r12-1`` and ``r12-4`` (both passed);
  the other runs were judged by the flow's own reports and the own clock report only.
- The scan wire figures were measured on ``r12-3`` only.
