Release 1.3 sign-off
====================

Release 1.3 was first run on commit ``142a879`` (runs ``release-5`` and
``release-5-bars``), and is signed off by run ``release-6`` on commit ``72b1d50``, which
has the same design files and the bench's APB edge rule (below). Each ran in a fresh clone
that had the locked copy beside it, so that the lock check ran.

- ``release-5``: ``make signoff SIGNOFF_FLAGS=--record`` with an empty build folder. It
  synthesized the RTL, laid it out through the closing ECO stage, wrote the GDS, views and
  pin-order file, ran the whole sign-off, wrote every figure of the record to
  ``runs/signoff.csv`` and then ran every own check. It took 1 h 43 min, with a peak of
  11.7 GB.
- ``release-5-bars``: ``signoff run signoff/sheathbill_pb.toml --release`` on the same
  build, with the record of ``release-5`` in place.

Run ``release-5``
-----------------

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 1307 s
   OPEN  coverage     1 of 2 items passed, 1108 s
   OPEN  mutants      0 of 1 items passed, 2410 s
   OPEN  gatesim      22 of 24 items passed, 3252 s
   PASS  drc          3 of 3 items passed, 5140 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF OPEN sheathbill_pb (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks on build/flow/final/sheathbill_pb.def and build/flow/final/sheathbill_pb.v:
   own-floorplan    pass     51 s
   own-xprop-reset  pass      2 s
   own-slvt-share   pass      1 s
   scan-shift       pass      8 s
   clock-report     pass    255 s
   utilization      pass     18 s
   lookup-latency   pass      5 s

The four open checks all come from the locked bench's run ``test=apb,seed=1``, which
fails at 909 ps (record The APB test of the locked testbench at 909 ps). Every other
check passed, lock included. The record check had nothing to compare in a run that
writes the record. The DEF and netlist of ``release-5`` equal those of layout run
``r13-2`` byte for byte, so the flow figures of the record of the release 1.3 layout runs
describe this layout.

The record now holds the release 1.3 figures of every row of ``sheathbill_pb``, the
bench, exception, endpoint and wire length rows included, which release 1.2 had left at
their release 1.0 values. The rows of the release 1.1 ECO configuration
(``sheathbill_pb-eco``) are kept as they were.

==================================  ==============  ==============
Row of the record                   release 1.2     release-5
==================================  ==============  ==============
``cell_area_um2``                   14,576.2        14,372.7
``hold_slack_ns``                   0.008254        0.006373
``period_ns``                       1               0.909
``power_mw``                        172.301         180.159
``setup_slack_ns``                  0.029672        0.008771
``synth_cells``                     76,282          79,311
``timed_endpoints``                 97,836          98,352
``wire_length_um``                  1,707,660       1,689,390
==================================  ==============  ==============

The bench rows (996, 500, 42 and 6), the die, core and exception rows kept their values.

Figures
-------

====================================  ==============  ==============
Figure (sign-off)                     release-4       release-5
====================================  ==============  ==============
period                                1.0 ns          0.909 ns
setup, SS (func, shift)               +29.7, +842.7   +8.8, +842.5
hold, FF, TT, SS (ps)                 +8.3, +14.4,    +6.4, +12.6,
                                      +16.3           +22.4
cell area (um2)                       14,576.2        14,372.7
placed cells                          100,331         99,095
power on the workload, TT             172.3 mW        180.2 mW
of which the macros                   152.7 mW        159.2 mW
static IR drop, worse rail            2.31%           2.43% (17.0 mV)
port registers from the mean          26.8 ps         13.3 ps
DRC violations                        0               0
====================================  ==============  ==============

Run ``release-5-bars``
----------------------

The run took 1 h 33 min, with a peak of 11.6 GB.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 1453 s
   ERROR coverage     1 of 2 items passed, 1364 s
   ERROR mutants      0 of 1 items passed, 2401 s
   FAIL  gatesim      22 of 24 items passed, 3780 s
   PASS  drc          3 of 3 items passed, 5275 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       8 of 8 items passed, 269 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL sheathbill_pb (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels

The release bars take no open row, so the four checks that ``release-5`` left open fail
here, on the same run of the bench. Every other check passed: each own check failed on
its planted input (faults 8 of 8), and every figure lay within 2% of the record that
``release-5`` wrote (record 20 of 20). Release 1.3 is therefore not signed off.

Run ``release-6``
-----------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``72b1d50`` with an
empty build folder: the RTL, constraints, flow and sign-off limits of ``142a879``, the
bench that takes the edge of each APB write from the interface's rule (record The APB
edge rule of the testbench), two planted faults for it and an empty pending list. It
synthesized the RTL, laid it out through the closing ECO stage, wrote the GDS, views and
pin-order file, ran the whole sign-off with the release bars and then every own check.
It took 1 h 58 min, with a peak of 12.5 GB; a CI dry run shared the machine for its
last 6 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1024 s
           pass clock/clk: period_ns is 0.909; the runs applied 0.909 ns
   PASS  coverage     3 of 3 items passed, 920 s
           pass lines: 100 % (at least 90), 642 of 642 covered
           pass branches: 100 % (at least 90), 161 of 161 covered
   PASS  gatesim      24 of 24 items passed, 3639 s
   PASS  mutants      2 of 2 items passed, 4982 s
           pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5568 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       10 of 10 items passed, 414 s
           pass ack_error_clear_wins: caught by bench:run/test=apb,seed=1: BENCH FAIL test=apb
           seed=1 cycle=19464: CONTROL.ACK_ERROR reads 0 after a clearing write with a rejection
           0 edges from the edge at which the write acts, expected 1
           pass apb_request_extra_stage: caught by bench:run/test=apb,seed=1: BENCH FAIL
           test=apb seed=1 cycle=15503: ACK_ERRORS reads 0 after a clearing write with a
           rejection 0 edges from the edge at which the write acts, expected 1
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheathbill_pb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks on build/flow/final/sheathbill_pb.def and build/flow/final/sheathbill_pb.v:
   own-floorplan    pass     55 s
   own-xprop-reset  pass      1 s
   own-slvt-share   pass      1 s
   scan-shift       pass      9 s
   clock-report     pass    284 s
   utilization      pass     17 s
   lookup-latency   pass      4 s

Every check passed with the release bars, lock included, and every own check passed on
the final layout. The synthesized netlist, the final DEF and the final netlist equal
those of ``release-5`` byte for byte (the GDS differs in its header's date), so the
layout figures are those of ``release-5``. The power on the workload is 180.26 mW against
180.16 mW, because the bench now applies 909 ps where it applied 910 ps; every figure lay
within 2% of the record that ``release-5`` wrote (record 20 of 20), so the record was
not renewed. The mutant of ``u_apb.armed`` set while the request is seen high, a survivor
of release 1.2, is caught by ``test=apb,seed=1``, which now times the first access after
each reset; the other four survivors stay (testbench notes, Mutants).
