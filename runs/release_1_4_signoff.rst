Release 1.4 sign-off
====================

Release 1.4 is signed off by run ``release-7`` on commit ``be3b11c``:
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder and
the locked copy beside it, so that the lock check ran. It synthesized the RTL, laid it out
through the closing ECO stage, wrote the GDS, views and pin-order file, ran the whole
sign-off with the release bars and then every own check. It took 2 h 28 min.

Its record came from run ``record-1``: ``signoff run --record --only
size,placement,routing,parasitics,slack,power,sdc,constrained,exceptions,clocks,electrical``
on the final layout of ``r14-5``, whose figures moved by more than 2% from release 1.3's
(cell area +3.1%, wire +3.6%). Every check of it passed, and it renewed
``runs/signoff.csv``. The final DEF and netlist of ``release-7`` equal those of ``r14-5`` byte for byte, and its synthesized netlist equals release 1.3's.

Run ``release-7``
---------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 1658 s
   PASS  power        4 of 4 items passed, 1700 s
   PASS  slack        36 of 36 items passed, 1818 s
   PASS  coverage     3 of 3 items passed, 2499 s
   PASS  ir           2 of 2 items passed, 2715 s
   PASS  clocks       16 of 16 items passed, 4256 s
   PASS  gatesim      24 of 24 items passed, 4804 s
   PASS  mutants      2 of 2 items passed, 6369 s
   PASS  drc          3 of 3 items passed, 6818 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       13 of 13 items passed, 481 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheathbill_pb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks on build/flow/final/sheathbill_pb.def and build/flow/final/sheathbill_pb.v:
   own-floorplan    pass     56 s
   own-base         pass      2 s
   own-xprop-reset  pass      3 s
   own-slvt-share   pass      0 s
   scan-shift       pass     10 s
   clock-report     pass    280 s
   utilization      pass     17 s
   lookup-latency   pass      4 s
   own-spare-reach  pass      6 s

Every check passed with the release bars and an empty pending list, and so did every own
check. The faults are the 13 of the configuration: one planted bad input for each own
check (the base layout check's moved pin, and the spare check's removed cluster and
floating spare input among them) and the two planted RTL faults of the bench's APB test.

Margins
-------

Release 1.3 held +8.8 ps of setup at SS and +6.4 ps of hold at FF at sign-off. Release
1.4 holds +8.3 ps and +10.1 ps (run ``record-1``, on the layout of ``r14-5``). Hold gained,
since the closing ECO now repairs hold below 8 ps on extracted wires and inserted 483
buffers for it. Setup lost 0.5 ps, on the same kind of path as in release 1.3, a write
data input into an ingress entry register:

====================================  ==============================  ==============================
Figure (sign-off, SS, functional)     release 1.3                     release 1.4
====================================  ==============================  ==============================
path                                  ``wr_data[295]`` to             ``wr_data[141]`` to
                                      ``g_entry[5].data[295]``        ``g_entry[1].data[141]``
input delay from the mean arrival     500 ps at 1,003.3 ps            500 ps at 1,007.2 ps
data arrival                          1,285.2 ps                      1,278.7 ps
capture clock at the flop             1,347.2 ps                      1,350.8 ps
library setup time                    23.2 ps                         33.9 ps
slack                                 +8.8 ps                         +8.3 ps
====================================  ==============================  ==============================

The data reaches the flop 10.1 ps earlier against its clock than in release 1.3, but the
data edge there is slower, and the flop's setup time grew by 10.7 ps. The flow reads the
port inputs 6 ps above sign-off (+14.6 ps on ``r14-5``), so the closing ECO, which repairs
setup below 15 ps, did not take up this path. Every other class keeps more margin.


Four-state bench
----------------

``make bench-sim-all`` ran every bench run of ``design.json`` in the four-state simulator
in the release clone (commit ``be3b11c``), with ``+period_ns=0.909`` as sign-off's bench
check adds it:

.. code-block:: text

   test=workload,seed=1   PASS   0                    0     2.0
   test=random,seed=1     PASS   0                    0     3.2
   test=random,seed=2     PASS   0                    0     1.9
   test=random,seed=3     PASS   0                    0     2.3
   test=fullset,seed=1    PASS   0                    0     1.1
   test=epochs,seed=1     PASS   0                    0     0.8
   test=ordering,seed=1   PASS   0                    0     0.7
   test=flood,seed=1      PASS   0                    0     1.0
   test=fill,seed=1       PASS   0                    0     3.1
   test=apb,seed=1        PASS   0                    0     1.6
   test=reset_core,seed=1 PASS   0                    0     2.5
   test=reset_apb,seed=1  PASS   0                    0     1.7
   bench_sim_runs: PASS, 12 of 12 runs passed in 11 s (2 side by side, 4 threads each)

On release 1.3's RTL the same target failed all 12 runs, each with the 256 member-gate
assertions failing at time 0. ``make bench-sim-fault`` takes the reset off the
membership rows in a copy of the RTL, and the run fails on the assertion after reset:

.. code-block:: text

   member-gate assertion failed 332 times after reset, first:
          Time: 104080  Scope: sheathbill_pb_tb.dut.g_bank[0].u_bank.u_state.g_member_slot[0].g_member_row[0]

The synthesized netlist of the changed RTL equals release 1.3's byte for byte (``cmp``
against the release 1.3 build), and ``make proofs`` passed.

