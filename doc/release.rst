Sheathbill-PB release 1.0
=========================

Release 1.0 of ``sheathbill_pb`` is the commit that adds this note. Its design files,
constraints, flow and sign-off configuration are those of commit ``2fecf65``, on which
run ``release-2`` was made: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty build folder, which synthesized the RTL, laid it out to GDS, wrote the
hand-off views, ran the whole sign-off and then the project's own checks.

Run ``release-2`` gave ``SIGNOFF PASS`` with an empty pending list, and every own check passed. The run with the release bars on the same build (signoff run --release, which also plants the eight bad inputs of the own checks, faults 8 of 8) gave SIGNOFF PASS with 30 checks passed.

What it holds
-------------

- RTL of the persist buffer, ``EPOCHS`` 4, with its testbench and reference model.
- Constraints for the functional and the scan shift mode, and boundary constraints for
  the integrator.
- The layout flow from synthesis to GDS, whose ECO stage closes the last slew misses on
  the routed database.
- Hand-off views that ``make views`` builds: GDS, LEF abstract, SS, TT and FF timing
  models, the netlist with scan, SPEF for each extraction corner, the constraints of each
  mode and the floorplan DEF. The timing models, the power and the IR drop rest on the
  SRAMs' typical-only views and are estimates.
- The integration notes and the sign-off results, in ``doc/``.

Not run
-------

- The chip-level checks of the views: the timing models against flat timing of a top with the block's netlist and SPEF, a read-back of the shift constraints and of the GDS.
- Any characterization of the SRAMs: their views are typical-only, so timing through them, power, IR drop and the timing models are estimates.
- ``make proofs`` passed on this RTL before the run, and ``make model`` (the Murphi models of the protocol) last ran before the closure work; neither is part of CI or of this run.
