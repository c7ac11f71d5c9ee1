The APB edge rule of the testbench
==================================

The run ``test=apb,seed=1`` of the release 1.3 testbench failed at 909 ps (record The APB
test of the locked testbench at 909 ps): its ACK_ERROR sweep took one count of ``clk``
edges from the ``pclk`` edge that starts an APB write to the edge at which the write acts,
and carried it from the writes of its first sweep to those of its second. This record
gives the rule that replaces the count, the bench that checks it, the short runs and
planted faults that test the bench, and the function checks at 909 ps. The RTL,
constraints and layout are those of run ``release-5``; only the testbench's top file,
the interface specification and the sign-off configuration's faults changed.

The rule
--------

The interface specification (APB accesses) counts the edge from the access's request edge
R: the ``pclk`` edge that samples the setup phase, or the ``pclk`` edge after it when the
access follows the one before it back to back. The access acts at the fourth ``clk`` edge
after R, and meets the acknowledgment sampled at the third, because ``ack_`` is taken one
edge after it is sampled. A ``clk`` edge at the same simulated instant as R is not counted.
This follows the RTL of ``pb_apb`` (the request register, the two-flop request
synchronizer, the launch register) and the acknowledgment register of ``pb_epoch``, read
for this record.

The bench
---------

The bench now keeps the times of the latest ``clk`` and ``pclk`` rising edges. For each
timed write it finds R from the write's setup edge and the edge that completed the access
before it, and takes the third ``clk`` edge after R from that log. Each write aims its
rejection at an offset from that edge, worked out from the two periods when the write
starts; the run fails if the rejection landed elsewhere or the log gives another edge.
The outcome is then compared exactly at every offset. Three sweeps run: 24 writes that
clear ACK_ERRORS and 24 that clear ACK_ERROR, from 10 edges before the acting edge to 13
after it, and 12 writes that clear ACK_ERRORS back to back after a read, from 6 before to
5 after. Each sweep must have rejections before, at and after the edge and both outcomes.

The bench also applies the ``clk`` period exactly: it rounds it to the simulator's 1 ps
and builds each period from a low phase of half of it rounded down and a high phase of
the rest (909 ps: 454 ps and 455 ps). Before, a half period of 454.5 ps was rounded to
455 ps and 909 ps ran as 910 ps. Sign-off's bench check now reads "period_ns is 0.909; the
runs applied 0.909 ns".

One trap of the simulator: ``$realtime`` inside a longer expression in a function was
truncated to whole ns by Verilator 5.046, which showed as two ``clk`` edges with one time
in the first 909 ps run; the bench takes the time into a variable first.

Short runs
----------

``make apb-runs`` (``tb/apb_runs.py``, the bench built as sign-off builds it, in Verilator):
``test=apb`` with seeds 1 to 8 at 1.0 ns, 909 ps, 833 ps and 937 ps, which is not a whole
fraction of 10 ns. ``make apb-coincident`` runs seeds 1 to 8 at 1.0 ns with the ``pclk``
phase set to 1.5 ns, so that every request edge of the sweeps falls at the same instant
as a ``clk`` edge. The rows below are from the bench of commit ``72b1d50``, with the
first-access writes (below); the bench before them gave the same rows.

=============================  ====  ======  =====================================
Runs                           Runs  Passed  Each run's sweeps (before/at/after)
=============================  ====  ======  =====================================
1.0 ns, seeds 1 to 8           8     8       10/1/13, 10/1/13, 6/1/5
909 ps, seeds 1 to 8           8     8       10/1/13, 10/1/13, 6/1/5
833 ps, seeds 1 to 8           8     8       10/1/13, 10/1/13, 6/1/5
937 ps, seeds 1 to 8           8     8       10/1/13, 10/1/13, 6/1/5
1.0 ns, phase 1.5 ns, 1 to 8   8     8       10/1/13, 10/1/13, 6/1/5, every R coincident
=============================  ====  ======  =====================================

Every run printed its three crossing lines, for example at 909 ps, seed 1:

.. code-block:: text

   test apb, seed 1, clk 909 ps (454 low, 455 high), pclk 10000 ps from 6.543 ns, EPOCHS 4
   the sweep over writes that clear ACK_ERRORS crossed the edge of each write: 10 rejections
   before it, 1 at it, 13 after it; 14 kept, 10 cleared; 0 with a clk edge at the instant of
   the pclk edge that raised the request
   the sweep over writes that clear ACK_ERROR crossed the edge of each write: 10 rejections
   before it, 1 at it, 13 after it; 14 kept, 10 cleared; 0 with a clk edge at the instant of
   the pclk edge that raised the request
   the sweep over writes that clear ACK_ERRORS back to back after a read crossed the edge of
   each write: 6 rejections before it, 1 at it, 5 after it; 6 kept, 6 cleared; 0 with a clk
   edge at the instant of the pclk edge that raised the request
   BENCH PASS

The counts are the same in every run because each write aims its offsets at its own
acting edge. Among the runs at free phases, one write had R at the same instant as a
``clk`` edge (833 ps, seed 7, sweep over ACK_ERROR); the coincident runs put all 60 there.
The same run at 909 ps and 1.0 ns, and at 1.0 ns with every R coincident, gave the same
sweep outcomes in the four-state simulator (``tools/``), which exits with status 1 there
on assertions of ``pb_bank_state`` at time 0 (Weaknesses).

Planted faults
--------------

``make apb-faults`` plants each fault of ``tests/faults`` in a copy of the RTL, where every
run must fail with BENCH FAIL, with seeds 1 to 8 at 1.0 ns and 909 ps. The lines below are
from the bench of commit ``72b1d50``; the bench before the first-access writes failed at
the same cycles.

- ``ack_clear_wins.patch``: the clear of ACK_ERROR wins over a rejection at the same edge.
  16 of 16 runs fail, in the sweep over ACK_ERROR at the acting edge:

  .. code-block:: text

     BENCH FAIL test=apb seed=1 cycle=19464: CONTROL.ACK_ERROR reads 0 after a clearing
     write with a rejection 0 edges from the edge at which the write acts, expected 1

  (909 ps; at 1.0 ns the same line at cycle 18093.)

- ``request_extra_stage.patch``: the request passes one more ``clk`` stage before its
  synchronizer, so every access acts one edge later. 16 of 16 runs fail, in the first
  sweep at the acting edge:

  .. code-block:: text

     BENCH FAIL test=apb seed=1 cycle=14493: ACK_ERRORS reads 0 after a clearing write with
     a rejection 0 edges from the edge at which the write acts, expected 1

  (1.0 ns; at 909 ps the same line at cycle 15503.)

The bench of the release-5 run, with its single count found by its first sweep, passes
with the second fault in all 8 runs made (seeds 1 to 4 at 1.0 ns and 909 ps, which it ran
as 910 ps): it found the later edge and took it as the rule. Both faults are also
sign-off faults of the bench run ``test=apb,seed=1`` at 909 ps (``[[fault]]``, judged
with the release bars).

Function checks at 909 ps
-------------------------

Run ``fn20``: ``signoff run signoff/sheathbill_pb.toml --only
lock,design,bench,coverage,mutants,gatesim`` on the RTL of this record and the synthesized
and final netlists of ``release-5``, with an empty pending list.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  bench        16 of 16 items passed, 130 s
           pass run/test=apb,seed=1: BENCH PASS
           pass clock/clk: period_ns is 0.909; the runs applied 0.909 ns
   PASS  coverage     3 of 3 items passed, 138 s
           pass lines: 100 % (at least 90), 642 of 642 covered
           pass branches: 100 % (at least 90), 161 of 161 covered
   PASS  gatesim      24 of 24 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 836 s
           pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL sheathbill_pb (not signed off): 6 passed

It took 14 min on 8 cores. Against release 1.2 (run ``release-4``, the same RTL at
1.0 ns): the bench passes all 12 runs, as there; coverage rises from 99.7% of lines and
99.4% of branches to 100% of both, reached by the back-to-back sweep and the timed writes;
the mutant scores are the same, 27 of 30 and 18 of 20, with the five survivors listed in
the testbench notes (Mutants); gate simulation passes every run on the synthesized and
the final netlist from all four starts.

``make mutants-proof`` (the mutant check with patience 15, configuration
``sheathbill_pb-proof``), which could not run before, ran on the same sources in 557 s on
4 cores: 27 of 30 and 18 of 20 caught, with the same five survivors and the same two
mutants set aside.

The first-access writes
-----------------------

The interface now gives the edge at which an access acts, so survivor 105, ``u_apb.armed``
set while the request is seen high instead of low, changes specified behaviour: the first
access after each core reset acts one ``clk`` edge late. The ``apb`` run therefore ends
with a timed write as the first access after each of two core resets and two APB resets,
with the rejection at the acting edge and one edge before. A copy of the RTL with that
change (``if (request_seen)`` for ``if (!request_seen)`` before ``armed <= 1'b1``) fails
4 of 4 runs (seeds 1 and 2 at 909 ps and 1.0 ns):

.. code-block:: text

   BENCH FAIL test=apb seed=1 cycle=25767: ACK_ERRORS reads 0 after the first access after
   a core reset, a clearing write with a rejection 0 edges from the edge at which it acts,
   expected 1

The other four survivors do not change a port under the interface specification
(testbench notes, Mutants).

Sign-off
--------

Run ``release-6`` (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
``72b1d50``, empty build folder and empty pending list) gave ``SIGNOFF PASS`` with the
release bars: bench 16 of 16 with 909 ps applied, coverage 100% of lines and branches,
mutants 27 of 30 and 19 of 20, gate simulation 24 of 24, and faults 10 of 10, the two
planted faults of this record among them (record Release 1.3 sign-off).

Weaknesses
----------

- The sweeps check the edge rule only through ACK_ERRORS and ACK_ERROR. Other counters
  and registers are not timed against events at their acting edge.
- The one-edge uncertainty of the synchronizer in silicon is stated in the interface
  specification and cannot be shown by a simulation without delays.
- In the four-state simulator the 256 assertions of ``pb_bank_state`` that a shut
  membership row gate leaves its row as it is fail at time 0, while their operands are
  X, so a four-state run of the bench exits with status 1 although it prints BENCH PASS.
  The assertions are RTL, which this job leaves as it is.
