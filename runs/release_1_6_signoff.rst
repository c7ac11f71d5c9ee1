Release 1.6 sign-off
====================

Run ``release-9`` is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` in a fresh
clone of commit ``d7e9351`` beside the lock, with an empty build folder (108 min on a
machine shared with a CI trial run). It synthesized the folded RTL, laid it out to GDS at 8
layout threads, wrote the hand-off views and the pin-order file, signed off the base
configuration with the release bars and then ran the own checks. Its final DEF and netlist
equal those of the development layout ``r16-4`` byte for byte, and the pin-order file
equals the committed one.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 296 s
   PASS  slack        36 of 36 items passed, 669 s
   PASS  lvs          7 of 7 items passed, 760 s
   PASS  ir           2 of 2 items passed, 3070 s
   PASS  clocks       16 of 16 items passed, 3171 s
   PASS  mutants      2 of 2 items passed, 3520 s
   PASS  drc          3 of 3 items passed, 4075 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       17 of 17 items passed, 679 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheathbill_pb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The pending list is empty. The own checks then passed on the release layout:

.. code-block:: text

   own-floorplan    pass     62 s
   own-base         pass      6 s
   own-xprop-reset  pass      2 s
   own-slvt-share   pass      1 s
   scan-shift       pass     11 s
   clock-report     pass    386 s
   utilization      pass     27 s
   lookup-latency   pass      6 s
   own-spare-reach  pass      6 s

Before it, the main figures were recorded on ``r16-4`` in run ``record-3`` (``signoff run
--record --only slack,power,size,routing`` and then ``placement``), which renewed six
figures and then three of ``runs/signoff.csv``. The faults, which run only with the
release bars, were tried on ``r16-4`` from a copy of the configuration without them: 16 of
17 passed, and the GDS layer fault failed its clean run because its planted file did not
exist without the fault; it now replaces the final GDS with a copy of the views' GDS with
one shape added, and passed alone. The development run ``r16-3-signoff``, without the
release bars on ``r16-3``, passed every check that it ran but the record, whose setup
figure had moved 19.6 ps from release 1.4's.

Flow against sign-off
---------------------

============================  ===========  ===========  ======
Figure, ``release-9``         Flow         Sign-off     Apart
============================  ===========  ===========  ======
worst setup at SS             +24.6 ps     +24.7 ps     0.1 ps
worst hold at FF              +10.3 ps     +10.35 ps    0.05 ps
worst port input at SS        +24.6 ps     +24.7 ps     0.1 ps
============================  ===========  ===========  ======

Both read the same path, ``wr_data[458]`` into an ingress entry, on the same SPEF. Release
1.5's gap of 6 ps on the base and 0.7 ps on its ECO layout is gone. The flow rounds to 0.1
ps.

Against release 1.5
-------------------

==============================  =======================  =======================
Figure (sign-off)               release 1.5 (release-8)  release 1.6 (release-9)
==============================  =======================  =======================
setup at SS, functional         +7.8 ps                  +24.7 ps
hold at FF, TT, SS              +10.1, +16.0, +26.6 ps   +10.4, +16.3, +21.3 ps
port registers around the mean  18.0 ps                  15.6 ps
IR drop VDD, VSS (estimate)     2.42%, 2.26%             2.34%, 2.23%
power on the workload           181.6 mW                 180.9 mW
cell area                       14,817.5 um2             14,661.9 um2
wire                            1,751.8 mm               1,718.3 mm
mutants                         26 of 30, 19 of 20       26 of 30, 19 of 20
==============================  =======================  =======================

No margin was given away: setup gained 16.9 ps, and hold at FF gained 0.3 ps. Hold at SS
fell from +26.6 to +21.3 ps (``wr_valid`` into ``u_ingress.port_valid``), which no margin of
the release counts. The mutant survivors are release 1.5's five.

What was not run
----------------

- ``make proofs`` and ``make endpoint-slack`` were not run on release 1.6.
- The faults ran once each with the release bars in ``release-9``, and the GDS layer fault in
  its new form also alone on ``r16-4``.
