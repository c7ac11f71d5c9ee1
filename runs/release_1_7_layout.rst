Release 1.7 layout: the idle close on the release 1.6 floorplan
===============================================================

Release 1.7 lays out the RTL of commit ``65a36e7`` (the idle count stops at its top value
and is compared with "at least") on the release 1.6 floorplan: the same outline, pins,
slices, macro places and power grid. Synthesis gives 79,236 cells (sign-off's count)
against 79,457 for release 1.6, so every layout stage starts from a new netlist. Every run
went from synthesis or from the stage that changed to the final stage at 8 layout threads.
Figures are the flow's own at SS on OpenROAD's extraction, and power is sign-off's
(``signoff run --only power,size,placement``), unless marked otherwise.

Runs
----

- ``r17-1``. The new RTL on the release 1.6 flow as it stood. Every own check passed
  (``make signoff-own``), but power on the workload read 181.67 mW, over the 181.6 mW goal,
  and the cell area 14,947.6 um2, 1.9% above release 1.6's. Three things had grown:

  - Global placement had drawn the core reset's ``pclk`` first stage,
    ``u_apb.u_core_reset_sync.meta``, 200.3 um east toward the core reset, away from its
    second stage beside the APB registers. The ``pclk`` tree reached it with 5 levels and 20
    buffers (8 in release 1.6), and its mean insertion rose to 180.6 ps at SS against 70.9.
  - The tree builder made 1,200 ``clk`` buffers against 1,035. Slice 2's branch alone took
    143 against 39: its ungated registers sat 7 buffers below the slice root against 4,
    through a sixth level of 47 buffers, most of them with a fanout of one. Clock tree and gates drew 6.46 mW against 5.55
    (sign-off's power by instance).
  - Hold repair inserted 6,989 buffers against 3,213, 4,248 of them on the port inputs
    into the ingress entries (1,699). On those paths the entry's clock arrived later
    against the port reference register: at FF, capture 315.0 ps late against a reference
    at 269.1 ps early, 45.9 ps apart against 39.7 ps on ``r16-4``.

- ``r17-1`` with ``clock_skew`` 67 ps, since the tree builder reported that a limit of
  about 67 ps leaves it room: the same tree to the buffer (1,200 buffers, the same
  latencies). Stopped at the ECO stage.
- ``r17-2``. The first stage of each synchronizer is moved beside the flop that it feeds
  at the start of the repair stage. ``pclk`` insertion 66.7 ps, 1,228 clock-tree cells,
  3,167 hold buffers, 14,631.0 um2, power 181.33 mW; setup +30.9 ps, hold +10.5 ps at FF,
  and sign-off's slack, electrical and clocks checks passed (``--only
  slack,electrical,clocks``). The CI floorplan check reads the
  stitched placement, before the repair stage, so the move went to the scan stitching
  stage, ahead of its legalization.
- ``r17-3``. The move in the scan stitching stage, and the floorplan check holds the two
  stages of every synchronizer within 10 um. This is the release layout: a rerun from the
  committed files (``0195407``) gave the same final DEF and netlist byte for byte, and so
  did run ``release-10``.

=================================  ===========  ===========  ===========  ===========  =========
Figure                             ``r16-4``    ``r17-1``    ``r17-2``    ``r17-3``    limit
                                   (rel. 1.6)
=================================  ===========  ===========  ===========  ===========  =========
setup at SS                        +24.6 ps     +23.9 ps     +30.9 ps     +23.5 ps     0
hold at FF                         +10.3 ps     +10.4 ps     +10.5 ps     +10.4 ps     0
cell area (um2)                    14,661.9     14,947.6     14,631.0     14,610.7     15,000
power on the workload (mW)         180.92       181.67       181.33       180.53       181.6
signal wire (mm)                   1,720        1,702        1,701        1,699
clock-tree cells (cell kinds)      1,133        1,280        1,228        1,158
hold buffers                       3,213        6,989        3,167        3,606
``pclk`` mean insertion at SS      70.9 ps      180.6 ps     66.7 ps      67.2 ps
core reset ``pclk`` stages apart   45.9 um      200.3 um     beside       beside       10 um
spare clusters, cells              82, 1,886    68, 1,564    68, 1,564    68, 1,564
router DRC                         0            0            0            0            0
=================================  ===========  ===========  ===========  ===========  =========

The global route of every run left edges over their adjusted capacity, and every such
edge had free tracks. The ``r16-4`` column is the release 1.6 layout rebuilt here from
``d7e9351`` (the same synthesized netlist, cell area and wire as ``r16-4``); its power,
cell kinds and hold paths were read on that rebuild. The tree builder's choices move with the whole placement: the slice 2 branch
grew on ``r17-1`` and not on ``r17-3`` (53, 78, 72 and 39 buffers over the four slices,
against 51, 86, 39 and 39 on ``r16-4``), and the cause inside the builder was not traced.

By bank
-------

Release 1.3 (``release-6``), release 1.6 (``r16-4``) and release 1.7 (``r17-3``), by
``make bank-report``: registers in slice by the centre of their cell, macro nets by routed
length, and the worst setup slack at SS of each class, one path an endpoint.

====  ==================  ==================  ======================  ======================
Bank  Registers in slice  Macro nets (mm)     Tag compare (ps)        Return hop (ps)
      (1.6 / 1.7)         (1.6 / 1.7)         (1.3 / 1.6 / 1.7)       (1.3 / 1.6 / 1.7)
====  ==================  ==================  ======================  ======================
0     100.0 / 99.9%       73.1 / 71.2         +166.0 / +138.0 /       +193.0 / +215.7 /
                                              +138.2                  +217.0
1     100.0 / 99.9%       67.7 / 63.0         +114.2 / +159.5 /       +153.1 / +218.1 /
                                              +166.3                  +150.8
2     99.8 / 99.8%        67.8 / 64.8         +191.1 / +137.0 /       +217.2 / +180.5 /
                                              +122.6                  +195.4
3     99.7 / 99.9%        81.5 / 82.1         +142.5 / +163.8 /       +157.5 / +211.3 /
                                              +184.9                  +197.6
====  ==================  ==================  ======================  ======================

Against release 1.3 the tag compare of banks 0 and 2 and the return hop of bank 1 keep
less slack (by 27.8, 68.5 and 2.3 ps); every path of both classes keeps more than 120 ps.
Bank 2's tag compare runs from the tag macro's read data to the mask macro's address,
and bank 1's return hop from ``ret_drain`` to a drain skid entry's clock-gate enable.

Clock, scan and spares
----------------------

``make endpoint-slack`` reads 49,245 endpoints at SS: worst +23.1 ps, 10% at +92.3 ps,
25% at +279.1 ps and the median at +426.4 ps (the flow's timer, port references chosen at
SS alone). The derates take 58.5 ps from the worst setup path at SS (``make ocv-loss``:
``wr_data[269]`` into an ingress entry, +24.7 ps derated and +83.2 ps without, with the
port reference chosen at SS alone), against 56.6 ps on ``r16-4``. The 64 chains hold at
most 351 flops. The longest scan link is 507 um (492 on ``r16-4``), again a link from a
chain end at the west scan pins; it is timed in shift mode at 10 ns and holds at FF like
every other link.

The spare stage placed 68 clusters of 23 cells (1,564 cells, 186.4 um2, 1.6% of the
100,543 placed cells): 12, 12, 12 and 11 over the slices and 21 in the north strip
(Sheathbill-PB spare clusters). No cluster is spread around a macro on this layout: the
widest spans 6.4 um and the median 4.0 um, taking the larger of a cluster's x and y spans
of its cells' lower-left corners (a probe on the final DEF, not an own check).

Headroom at 833 ps
------------------

``make retime RETIME_PERIOD=833`` on ``r17-3``, by path class at SS:

=====================  =========  ==========  ===========================================
Class                  Failing    Worst (ps)  Worst path
=====================  =========  ==========  ===========================================
port inputs            4,667      -52.9       ``wr_data[269]`` into an ingress entry
lookup port compare    16         -52.2       ``lk_req_addr[35]`` to ``u_lookup.waiting[2]``
port outputs           3          -23.7       ``u_ingress.wr_ready`` to ``wr_ready``
ingress                1          -5.0        ``port_valid`` to ``candidate_addr[29]``
bank state             0          +7.1
other                  0          +12.5
drain picker, epoch    0          +27.9
lookup                 0          +38.0
tag compare            0          +46.5
return hop             0          +74.8
byte merge, write hop  0          over +150
=====================  =========  ==========  ===========================================

``r16-4`` missed by 51.1 ps, port inputs first. The port classes still lead.

What was not checked
--------------------

- The path slack by bank is the flow's timer on sign-off's parasitics at SS, not
  sign-off's own report.
- The causes of the larger tree and hold repair of ``r17-1`` were read from the netlists
  and two hold paths; the builder's reasons for a deeper slice branch were not.
- Spare reach is measured in a straight line between cell centres, across macros (review
  row P10).
- No own check ran on ``r17-2``.
