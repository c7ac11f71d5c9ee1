Release 1.5 sign-off
====================

Run ``release-8`` is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` in a fresh
clone of commit ``fdd93ce`` beside the lock, with an empty build folder (89 min). It
synthesized and laid out release 1.4 from its own sources, and the final DEF and netlist
equalled run ``release-7``'s byte for byte (``eco/release_1_4.sha256``):

.. code-block:: text

   base: final DEF and netlist equal release 1.4's (run release-7), byte for byte

so the base configuration was not signed off again. The ECO stage then built the ECO
layout, whose DEF equals that of ``e15-4`` byte for byte, and sign-off of the ECO
configuration with the release bars gave:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 556 s
   PASS  equiv        6 of 6 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 2914 s
   PASS  drc          3 of 3 items passed
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       16 of 16 items passed, 562 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheathbill_pb-eco: 31 passed; not applicable: antenna, rebuilt, levels

The pending list is empty. Every own check then passed on the ECO layout (``make
eco-own``): floorplan, base layout, reset X, SLVT share, scan shift through 64 chains (the
longest 352 flops, 53 inverting end to end), the clock report in both modes at SS, TT and
FF, utilization, the routed lookup latency, the spare reach in its ECO form and the GDS
layers against release 1.4's.

The frozen check kept ports, pins, pin order, outline, base layers, the clock tree and
the wires of V5 to Pad with no change. Its figures: 0 cells added, removed, moved or
resized, and 56 nets rerouted, the changed nets exactly (ceiling 56).

Margins
-------

====================================  ==========================  ==========================
Figure (sign-off)                     release 1.4, ``release-7``  release 1.5, ``release-8``
====================================  ==========================  ==========================
setup, SS, functional                 +8.3 ps                     +7.8 ps
setup, SS, shift                      +838.8 ps                   +838.9 ps
hold, FF / TT / SS                    +10.1 / +16.0 / +26.6 ps    +10.1 / +16.0 / +26.6 ps
port registers around the mean        18.0 ps                     18.0 ps
IR drop, VDD / VSS                    2.42% / 2.26%               2.42% / 2.26%
power on the workload, TT             181.6 mW                    181.6 mW
cell area, placed cells               14,817.5 um2, 104,184       14,817.5 um2, 104,184
synthesized cells                     79,311                      79,457
signal wire                           1,750,848 um                1,751,764 um
bench, coverage                       16 of 16, 100% / 100%       16 of 16, 100% / 100%
mutants                               27 of 30, 19 of 20          26 of 30, 19 of 20
gate simulation, faults               24 of 24, 13 of 13          24 of 24, 16 of 16
====================================  ==========================  ==========================

Setup moved by 0.5 ps on the same path as release 1.4's worst, ``wr_data[141]`` into
``u_ingress.g_entry[1].data[141]``, with the same cells, loads and delays. Its input
delay counts from the register nearest the mean clock arrival, which is now
``g_bank[3].u_bank.ret_data[27]`` (clock at 507.7 ps) in place of
``u_ingress.g_entry[1].data[343]`` (507.2 ps), since the two used spare flops now count
among the timed registers. No other path of the worst lists moved.

The mutant check drew the set of the patched design: the four survivors of release 1.4
again (the bank 2 merge gate on an inverted clock, ``u_apb.armed``, bank 1 tag bit 168,
the bank 0 tag enable) and the ingress write age reset value, which release 1.4's draw
set aside. None lies in the new logic; the testbench notes explain each.

The ECO stage's timing against sign-off
---------------------------------------

The ECO stage's slow SPEF equals sign-off's ``parasitics/SS.spef`` line for line but for
the date. The stage read the worst port input at +8.48 ps against sign-off's +7.77 ps:
the 0.7 ps is the choice of the input delays' reference register, which the stage makes
over both of its corners and sign-off at SS alone. The touched paths were compared with
sign-off only through that SPEF and the worst paths, since sign-off reports no path
through a given net.

What was not run
----------------

The base configuration was not signed off again, because its layout equals
``release-7``'s. ``make apb-runs``, ``make apb-faults``, ``make mutants-proof`` and the
four-state bench fault were not rerun on the patched design; the four-state bench ran
every run of the patched design (12 of 12 pass) in the bench's own folder before the
patch was committed.
