Reset arcs in the timing models
===============================

The record Hand-off views and their read-back lists 1,254 combinational arcs from
``rst_n`` to ``dr_valid`` and the ``dr_`` data outputs. In functional mode each reset is
taken only by the first flop of its own synchronizer, so no such path exists within a
cycle, and a top that times these arcs would see false violations. We looked for them on
the database of run ``release-2`` (release 1.0), with its views as ``make views`` built
them.

Cause
-----

The release models hold no arc from ``rst_n`` or ``presetn``. All three models have
2,610 arcs that end at an output, and every one of them starts at ``clk`` or ``pclk``.
The SS model, written again from the same database and the views' functional
constraints, is identical to the released one byte for byte.

The arcs of the older record came from the models of the views branch. Those were
written from a netlist in which synthesis had built the test bypass of ``pb_reset_sync``
as an AO222 with the consensus term ``rst_in_n & stable``, which no case value on
``test_mode`` cuts. The release netlist has the bypass as a kept AO22 with an inverter on
``test_mode`` instead. With ``test_mode`` held at 0, the timer sets ``A1`` of the AO22 to
0 and ``B1`` to 1, and disables the arc from the port reset in both synchronizers
(``report_disabled_edges`` in the router, views constraints):

.. code-block:: text

   u_core_reset.u_bypass A2 Y constant A1=0 B1=1
   u_apb_reset.u_bypass A2 Y constant A1=0 B1=1

Both the router's timer and OpenROAD's find no path from either reset to an output
(``find_timing_paths -from [get_ports rst_n] -to [all_outputs]``, likewise for
``presetn``).

To see the arcs return, we wrote an SS model from the same database with the ``test_mode``
case value left out of the views' constraints. It holds 1,258 arcs from ``rst_n``, two for
each of the 627 ``dr_`` pins, ``wr_ready`` and ``lk_req_ready``, and 68 from ``presetn``
to the ``apb_`` outputs. The ``dr_`` share is the 1,254 of the older record.

Fix
---

The views' functional constraints are unchanged. The case value already removes the
arcs at their cause, and a ``set_disable_timing`` on the ``A2`` arcs would only repeat it.
What was missing is a check, so the read-back now counts, in each model, the arcs that
end at an output of the abstract and fails on any that starts at ``rst_n`` or
``presetn``. It also fails when a model lacks either reset pin or has no arc to an output
at all, since it could not judge such a model.

On the model written without the case value it exits with status 1:

.. code-block:: text

   FAIL: rst_n has 1258 arcs to 629 outputs (dr_addr, dr_data, dr_epoch, dr_mask, dr_valid, lk_req_ready, wr_ready)
   FAIL: presetn has 68 arcs to 34 outputs (apb_prdata, apb_pready, apb_pslverr)
   readback: 6588 arcs to outputs, 1326 of them from rst_n or presetn
   Error: view_readback.tcl, 269 2 readback faults at ss

``make views`` on the ``release-2`` database then left the models as they were, because
none of their inputs had changed, and ran the read-back with the new check at each
corner:

==========================================  =============  ===============  ===========
Model                                       From rst_n     From presetn     Read-back
==========================================  =============  ===============  ===========
views branch, older record                  1,254          not counted      no check
``release-2`` SS, ``test_mode`` not held    1,258          68               failed
``release-2`` SS, TT and FF as released     0              0                passed
==========================================  =============  ===============  ===========

The other read-back figures of the release models:

=====  =====================  ====================  =============================
Model  Clock tree delay       Setup slack in, out   Hold slack in, out (ideal)
=====  =====================  ====================  =============================
SS     372.2 to 530.5 ps      806.2, 818.1 ps       243.5, 298.1 ps
TT     286.5 to 407.4 ps      861.0, 887.3 ps       183.0, 207.3 ps
FF     234.9 to 339.7 ps      895.2, 920.5 ps       150.0, 154.1 ps
=====  =====================  ====================  =============================

They differ from the older record because the clock tree was rebuilt after the views
branch. With the clock propagated over the bare wire, hold into the block still fails
(-286.9 ps at SS, -189.7 ps at FF), as the older record explains. The abstract and the
routing of the small top are unchanged (0 pins under an obstruction, 0 routing
violations).

Reset bound
-----------

The sign-off constraints bound both resets by a 1 ns ``set_max_delay`` from the port. In
functional mode each reset ends at the first flop of its synchronizer and at the ``A2``
pin of its bypass, where the disabled arc stops the path. We traced both nets on the
final database of ``release-2`` and looked up each cell in the netlist of every stage:

===========  ======================  ============================  =========  =============
Net          Cell                    Added by                      As added   Final
===========  ======================  ============================  =========  =============
``rst_n``    ``rebuffer19226``       timing-driven global          BUFx6f     BUFx2
                                     placement
``rst_n``    ``load_slew25404``      electrical repair, repair     BUFx12f    BUFx2
                                     stage
``presetn``  ``input23032``          port buffers, repair stage    BUFx2      BUFx3 (SLVT)
===========  ======================  ============================  =========  =============

Both ``rst_n`` buffers were sized down after they were added: ``rebuffer19226`` to BUFx3
at the repair stage, and both to BUFx2 at the clock tree repair. A repair that needed
them for the bound would not have shrunk them. Slack against the bound at SS, with the
extracted parasitics and the sign-off constraints:

============  ===============================  =========  ===========================
Reset         Endpoint                         Arrival    Slack (router, OpenROAD)
============  ===============================  =========  ===========================
``rst_n``     ``u_core_reset.meta`` D          163.3 ps   818.9 ps, 811.2 ps
``rst_n``     ``u_core_reset.u_bypass`` A2     163.4 ps   836.6 ps, 836.5 ps
``presetn``   ``u_apb_reset.meta`` D           19.7 ps    968.4 ps, 964.3 ps
``presetn``   ``u_apb_reset.u_bypass`` A2      21.4 ps    978.6 ps, 978.6 ps
============  ===============================  =========  ===========================

The first flop of the core synchronizer stands at (211.8, 138.0) um, about 290 um from
its pin at the west edge. With both ``rst_n`` buffers removed and the wires estimated from
placement, the slack falls only from 725.3 to 713.8 ps, but the slew at the flop rises
from 167 to 633 ps, against the 320 ps limit. The buffers serve the slew limit, and the
flow added no cell to meet the reset bound.

The ``presetn`` buffer is the port buffer that every switching input gets. It went from
BUFx2 to BUFx3 (SLVT) at the clock tree repair, on a path that keeps 964 ps of slack in
the final layout, so that size did not serve the bound either. The repair log names no
cell, so which path or limit it served is not known.

``u_core_reset.u_bypass`` went from AO22x1 to AO22x2 (SLVT) at global placement. In
functional mode only its arc from the second stage is timed, and it drives the
synchronized core reset to its fanout, so the size serves that net and not the bound.

The release constraints are unchanged.

The figures came from router sessions on the final database (eco stage, slow corner,
slow SPEF, ``constraints/func.sdc``), with these commands:

.. code-block:: tcl

   get_pins -of_objects [get_nets -of_objects [get_ports rst_n]] -filter "direction==input"
   find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100 -endpoint_path_count 1
   report_checks -from [get_ports rst_n] -path_delay max -format full_clock_expanded -fields {slew cap fanout}
   report_disabled_edges
   estimate_parasitics -placement
   remove_buffers [get_cells {rebuffer19226 load_slew25404}]

The OpenROAD figures came from ``read_def`` of the final DEF with the same SPEF and
constraints.

Not checked
-----------

- The models of the views branch are no longer built, so the 1,254 arcs were not counted
  again. The model without the case value reproduces them.
- TT and FF models without the case value were not written.
- The bound was checked at SS only, where the delays are longest.
