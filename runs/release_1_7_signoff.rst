Release 1.7 sign-off
====================

Run ``release-10`` is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` in a fresh
clone of commit ``09bbf1e`` beside the lock, with an empty build folder (58 min; a CI dry
run and the flow's spare guards ran beside it for part of the time). It synthesized the
RTL, laid it out to GDS at 8 layout threads, wrote the hand-off views and the pin-order
file, signed off the base configuration with the release bars and then ran the own checks.
Its final DEF and netlist equal those of the development layout ``r17-3`` byte for byte,
and the pin-order file equals the committed one.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 174 s
   PASS  bench        16 of 16 items passed, 376 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  slack        36 of 36 items passed, 457 s
   PASS  power        4 of 4 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 1454 s
   PASS  clocks       16 of 16 items passed, 1759 s
   PASS  mutants      2 of 2 items passed, 2199 s
   PASS  drc          3 of 3 items passed, 2221 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       18 of 18 items passed, 289 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheathbill_pb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The pending list is empty. Every figure of ``runs/signoff.csv`` lay within its 2%, so the
record was not renewed. The faults include the new ``sync_stages_apart``, which the
floorplan check caught ("synchronizer stages u_apb.u_core_reset_sync.meta"). The own checks
then passed on the release layout:

.. code-block:: text

   own-floorplan    pass     31 s
   own-base         pass      3 s
   own-xprop-reset  pass      1 s
   own-slvt-share   pass      1 s
   scan-shift       pass      5 s
   clock-report     pass    183 s
   utilization      pass     11 s
   lookup-latency   pass      3 s
   own-spare-reach  pass      5 s

The abstract (``sheathbill_pb.lef``) and the boundary SDCs of both modes equal those of the
release 1.6 layout rebuilt from ``d7e9351`` byte for byte. The floorplan DEF differs from
it in net names alone.

Flow against sign-off
---------------------

============================  ===========  ===========  ======
Figure, ``release-10``        Flow         Sign-off     Apart
============================  ===========  ===========  ======
worst setup at SS             +23.5 ps     +24.7 ps     1.2 ps
worst hold at FF              +10.4 ps     +10.36 ps    0.04 ps
worst port input at SS        +23.5 ps     +24.7 ps     1.2 ps
============================  ===========  ===========  ======

Both read the same path, ``wr_data[269]`` into ``u_ingress.g_entry[4].data[269]``, on the
same SPEF, but against another port reference register. Sign-off times each corner in a
session of its own and picks the register nearest the mean at that corner
(``g_bank[1].u_bank.ret_mask[44]`` at SS), while the flow's final stage loads SS and FF
together and picks the register nearest the mean at both (``u_ingress.bus_be[42]``). The
flow's own timer with SS alone loaded reads +24.7 ps on the same path (``make ocv-loss``).
The gap is on the safe side and misses the plan's 1 ps; on release 1.6 the two choices
fell within 0.1 ps.

Against release 1.6
-------------------

==============================  =======================  ========================
Figure (sign-off)               release 1.6 (release-9)  release 1.7 (release-10)
==============================  =======================  ========================
setup at SS, functional         +24.7 ps                 +24.7 ps
hold at FF, TT, SS              +10.4, +16.3, +21.3 ps   +10.4, +15.0, +16.8 ps
port registers around the mean  15.6 ps                  20.4 ps (limit 45.5)
IR drop VDD, VSS (estimate)     2.34%, 2.23%             2.34%, 2.24%
power on the workload           180.9 mW                 180.5 mW
cell area                       14,661.9 um2             14,610.7 um2
wire                            1,718.3 mm               1,697.2 mm
synthesized cells               79,457                   79,236
mutants                         26 of 30, 19 of 20       27 of 30, 19 of 20
==============================  =======================  ========================

Hold at SS fell from +21.3 to +16.8 ps (``wr_addr[15]`` into an ingress entry), and at TT
from +16.3 to +15.0 ps; no margin of the release counts either. The mutants are drawn
from the RTL. The survivors are four of release 1.6's five: the APB ``armed`` flag, the
clock of bank 2's merge gate, bit 168 of bank 1's tag write data and, in control logic,
the tag enable of bank 0 held high. The fifth, bit 2 of the reset value of the ingress
age, is now proved equivalent.

What was not run
----------------

- The proofs and the protocol models ran on head after the release run (record of the
  release 1.7 function), and ``make endpoint-slack`` on ``r17-3`` (record of the release
  1.7 layout), not inside ``release-10``.
