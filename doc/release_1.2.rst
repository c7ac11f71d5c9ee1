Sheathbill-PB release 1.2
=========================

Release 1.2 of ``sheathbill_pb`` has the function of release 1.1, with the ACK_ERROR flag
of CONTROL folded into the RTL and testbench, and recovers area and power at the same
outline, pins, pin order and timing targets. It is the commit that adds this note. Its
design files, constraints, flow and sign-off configuration are those of commit
``9541d41``, on which run ``release-4`` was made: ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone with an empty build folder, which synthesized the RTL, laid it out
through the closing ECO stage, wrote the GDS, views and pin-order file, ran the whole
sign-off with the release bars and then the project's own checks on the final layout.

Run ``release-4`` gave ``SIGNOFF PASS`` with the release bars: 29 checks passed, among
them the goals of at most 15,000 um2 of standard cells and 177.5 mW on the workload, the
eight planted faults of the own checks (8 of 8) and the record (20 of 20), with an empty
pending list. Lock had nothing to compare, as no locked copy stood beside the clone; the
lock check runs in CI. Every own check passed on the final layout. Releases 1.0 and 1.1
stay signed off by runs ``release-2`` and ``release-3`` and are rebuilt from their own
commits (release notes Sheathbill-PB release 1.0 and 1.1).

What changed
------------

- RTL. Each row of 16 bits of an epoch slot's membership vector is clocked through its
  own clock gate (256 gates). A row changes only when one of its lines is allocated or
  issued, so its gate opens only then and in reset. An assertion beside each gate, proved
  by ``make proofs``, says that a shut gate leaves its row as it is.
- Constraints. Every pin of both clock trees is held to 75 ps in both modes
  (``set_max_transition -clock_path``), derived in the plan's Clock tree section.
- Flow. The scan chains are ordered again along the clock tree once it is built; the
  tree is built to the slew limit (a 60 ps aim for the builder, a BUFx16f trunk, gates
  and tree buffers sized up where their loads see more than the aim, and port register
  feeds tried again one by one); hold is repaired on global routes and at the closing ECO
  on extracted wires, with the kit's delay cells allowed there.
- Sign-off configuration. The area and power targets are goals: at most 15,000 um2 of
  standard cells and 177.5 mW on the workload.

The records of the hold buffers on the release 1.1 layout and of the release 1.2 layout
runs give the causes and the runs that decided each change.

Recovered area and power
------------------------

==============================================  ==================  ==================
Figure                                          release 1.1         release 1.2
                                                (``release-3``)     (``release-4``)
==============================================  ==================  ==================
standard cell area, sign-off (goal 15,000 um2)  16,632.9 um2        14,576.2 um2
power on the workload at TT (goal 177.5 mW)     179.8 mW            172.3 mW
hold buffers (``make cell-kinds``)              34,457              8,723
hold buffers on scan inputs                     20,791              282
placed cells, sign-off                          125,497             100,331
worst clock-tree pin slew at SS (own report)    129.3 ps            67.6 ps
``clk`` mean insertion at SS (own report)       496.2 ps            465.3 ps
setup at SS, sign-off                           +48.8 ps            +29.7 ps
hold at FF, sign-off                            +8.9 ps             +8.3 ps
static IR drop, worse rail                      2.37%               2.31%
==============================================  ==================  ==================

The hold buffer counts of release 1.1 are those of the release 1.0 layout, which its ECO
left in place.

Power rests on the SRAMs' typical-only views and on the specification's fixed macro
power, and is an estimate. Of the 7.5 mW saved, the gated membership rows give about
6 mW (the flops and the leaf nets of their clock) and the hold buffers about 1.3 mW.

What it holds
-------------

- The folded RTL and testbench (the testbench equals the locked one), constraints, flow
  and sign-off configuration of release 1.2.
- Hand-off views of the release 1.2 layout, which ``make views`` builds in
  ``build/flow/views``: GDS, LEF abstract, SS, TT and FF timing models, the netlist with
  scan, SPEF, the constraints of each mode and the floorplan DEF. The abstract and the
  pin-order file are those of release 1.1. The timing models, the power and the IR drop
  rest on the SRAMs' typical-only views and are estimates.
- The ECO stage for the next change to a released layout, with its guards seen to fail
  on bad inputs (record ECO stage guards on bad inputs).
- The integration notes and the sign-off results of run ``release-4``, in ``doc/``.

Not run
-------

- ``make mutants-proof`` and ``make model`` on the release 1.2 RTL. The Murphi models
  cover the epoch protocol and the bank pipeline, which the gated rows do not change.
- The chip-level checks of the views: the timing models against flat timing of a top with
  the block's netlist and SPEF, a read-back of the shift constraints and of the GDS.
- Any characterization of the SRAMs.
