Sheathbill-PB release 1.1
=========================

Release 1.1 of ``sheathbill_pb`` is release 1.0 with one change, ACK_ERROR in bit 1 of
CONTROL (interface specification, section Registers), made as a functional ECO on the
routed release 1.0 database. It is the commit that adds this note. Its design files,
constraints, flow, ECO and sign-off configurations are those of commit ``a36f848``, on
which run ``release-3`` was made: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty build folder, which rebuilt the release 1.0 database (its DEF is identical to
that of run ``release-2``), applied the ECO, wrote the release 1.1 views, ran the whole
sign-off of the ECO configuration ``sheathbill_pb-eco`` and then the project's own checks
on the ECO database.

Run ``release-3`` gave ``SIGNOFF PASS`` with 29 checks passed and an empty pending list,
and every own check passed. The run with the release bars on the same build
(``signoff run signoff/sheathbill_pb-eco.toml --release``, which also plants the eight bad
inputs of the own checks in copies of the ECO database) gave ``SIGNOFF PASS`` with 31
checks passed, faults 8 of 8 and record 20 of 20. Release 1.0 stays signed off by run ``release-2`` (release
note Sheathbill-PB release 1.0).

The ECO
-------

The RTL and testbench change is a patch in ``eco/``, applied by make to a copy of the
sources, whose synthesis is the equivalence reference. The ECO stage took the cells that
the patched netlist needs beyond the routed one and added them beside the logic they join,
with every start cell locked (run record ECO: acknowledgment-error flag).

==================================  ============  ========
Frozen figure (sign-off)            Goal          Measured
==================================  ============  ========
cells added                         at most 9     7
cells removed                       at most 2     2
cells resized                       0             0
start cells moved                   0             0
nets routed again                   at most 100   77
==================================  ============  ========

The two removed cells are the NOR5 and the buffer of the former read path of CONTROL bit 1,
listed as exceptions of the frozen placement. Ports, pins, pin order and outline are
unchanged, so the release 1.0 floorplan and pin-order file still hold for an integrator.

What it holds
-------------

- Release 1.0 as it was, and the patch, ECO stage and configuration of release 1.1.
- Hand-off views of the ECO database, which ``make signoff`` (or ``make eco-final``)
  builds in ``build/eco/flow/views``: GDS, LEF abstract, SS, TT and FF timing models, the
  netlist with scan, SPEF, the constraints of each mode and the floorplan DEF. They read
  back with no arc from ``rst_n`` or ``presetn`` to an output. The timing models, the
  power and the IR drop rest on the SRAMs' typical-only views and are estimates.
- The integration notes and the sign-off results of run ``release-3``, in ``doc/``.

Not run
-------

- The chip-level checks of the views: the timing models against flat timing of a top with
  the block's netlist and SPEF, a read-back of the shift constraints and of the GDS.
- Any characterization of the SRAMs.
- ``make proofs`` and ``make model`` on the patched RTL. The change adds no logic to the
  units that they cover.
