Release 1.5 change files
========================

Release 1.5 added the drain hold on acknowledgment error in metal alone on the release 1.4
layout. These are its change files, as they are at commit ``fdd93ce``, where they run:
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``fdd93ce`` with an empty
build folder rebuilds release 1.4, applies the patch to a copy of its sources, maps the
change onto the spare cells and signs off the ECO configuration. At that commit they sit
at the paths in the second column.

Head no longer uses them. Its RTL and bench have the drain hold folded in, its layout is
a new base, and neither the build nor CI reads this folder. The metal-only ECO targets of
``eco.mk`` and the scripts they call run only when ``ECO_NAME`` and ``ECO_BASE`` name a
change.

=================================  ==============================================  ============================================
File                               Path at ``fdd93ce``                             Contents
=================================  ==============================================  ============================================
``hold_on_error.patch``            ``eco/hold_on_error.patch``                     RTL, bench and design file change against
                                                                                   release 1.4's sources
``hold_on_error.map``              ``eco/hold_on_error.map``                       the change in spare cells, on the nets of
                                                                                   the release 1.4 final netlist
``release_1_4.sha256``             ``eco/release_1_4.sha256``                      sums of the release 1.4 final DEF and
                                                                                   netlist
``sheathbill_pb-eco.toml``         ``signoff/sheathbill_pb-eco.toml``              sign-off configuration of the change, with
                                                                                   its frozen table and faults
``move_base_cell.py``              ``tests/cases/move_base_cell.py``               planted fault: a base cell moved by the ECO
``tie_used_spare_flop.py``         ``tests/cases/tie_used_spare_flop.py``          planted fault: a used spare flop tied
``eco_ack_clear_wins.patch``       ``tests/faults/eco_ack_clear_wins.patch``       planted RTL fault on the patched copy
``eco_request_extra_stage.patch``  ``tests/faults/eco_request_extra_stage.patch``  planted RTL fault on the patched copy
=================================  ==============================================  ============================================
