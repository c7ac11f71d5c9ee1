The APB test of the locked testbench at 909 ps
==============================================

With the core clock at 909 ps the bench run ``test=apb,seed=1`` fails, while every other
run passes. Because the run fails with no mutant on, sign-off's coverage and mutant
checks cannot run either. The RTL is that of release 1.2, whose runs all pass at
1,000 ps. These checks are listed as pending for release 1.3, with the reason below.

What fails
----------

Sign-off's function checks (``make ci`` on a clone of the release 1.3 sources):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 166 s
           fail run/test=apb,seed=1: BENCH FAIL test=apb seed=1 cycle=19720: the model holds ACK_ERROR at 1
           after a clearing write with a rejection 14 edges from its start, which ACK_ERRORS lost, the test
           expects 0
   clock/clk: period_ns is 0.909; the runs applied 0.91 ns

The failure comes from the bench's check of ACK_ERROR in CONTROL. The bench first sweeps
a rejected acknowledgment over 24 clock edges of an APB write that clears ACK_ERRORS, to
find the ``clk`` edge at which a write takes effect in the core, counted from the
``pclk`` edge that starts it (14 edges here). It then sweeps the same rejections over
writes that clear ACK_ERROR, and its reference model clears the flag at that same count
of edges. The failing comparison is the bench's own: its model against the outcome that
its first sweep recorded for the same offset (``expect_ack_error``, before CONTROL is
read). In the first sweep two offsets landed 14 edges from the start of their writes, and
the rejection was lost at one and kept at the other.

Cause
-----

An APB write reaches the core through the request synchronizer, so it acts at the
first ``clk`` edge after a fixed number of ``pclk`` periods, plus the synchronizer's
stages. At 1,000 ps a ``pclk`` period of 10 ns holds exactly 10 ``clk`` edges, so the
count of ``clk`` edges from the starting ``pclk`` edge to the acting edge is the same for
every write. At 910 ps, the period that the bench applies for 909 ps with its 1 ps
resolution, a ``pclk`` period holds 10 or 11 ``clk`` edges depending on the phase, which
drifts from one write to the next. The acting edge then moves by one edge between writes,
as the synchronizer allows, and the bench's single count no longer fits every write.
Whether a sweep meets such a write depends on the phase that the seed sets.

==========================  =========================  ==============
Run of ``test=apb``         Clearing write acts after  Result
==========================  =========================  ==============
seed 1, 1.0 ns              13 edges                   BENCH PASS
seed 1, 0.9 ns              15 edges                   BENCH PASS
seed 1, 0.909 ns            14 edges                   BENCH FAIL
seed 2, 0.909 ns            14 edges                   BENCH PASS
seed 3, 0.909 ns            14 edges                   BENCH PASS
seed 4, 0.909 ns            14 edges                   BENCH PASS
==========================  =========================  ==============

The runs were made with the bench as sign-off builds it (Verilator, ``--timing``,
``1ns/1ps``), with ``+test=apb +seed=N +period_ns=P``. Seeds 2 to 4 are not sign-off runs
and stand in for nothing: the run of seed 1 stays in the bench list and stays failing.

What it means
-------------

No design change can give a fixed edge count across two asynchronous clocks whose
periods are not in a whole ratio, and the testbench is locked. The run is therefore a
listed miss of release 1.3 and not a fault of the RTL:

- ``bench``, item ``run/test=apb,seed=1``: fails as above.
- ``coverage`` and ``mutants``, item ``run``: cannot run, because they need every run to
  pass with no mutant on. Line and branch coverage and the mutant scores of release 1.2
  (99.7% and 99.4%, 27 of 30 and 18 of 20) were measured on the same RTL at 1,000 ps and
  are not measured at 909 ps.

- ``gatesim``, items ``synth/test=apb,seed=1`` and ``final/test=apb,seed=1``: the same
  run fails in the same way on the synthesized and the final netlist, from all four
  starts. The other 22 items pass.

The remaining 15 runs pass at 909 ps, among them the workload, from which the throughput
figures, the lookup latency and the power come. A sign-off run of bench, coverage and
mutants with these rows in the pending list reads OPEN for each, and gatesim was run on
the layout of ``r13-2`` to find its two items.

Since then
----------

The interface specification now gives the edge at which an APB access acts, counted
from its request edge, and the bench takes that edge for each write from the rule and
the clock edges seen during the write, with 909 ps applied exactly. The run passes at
909 ps, and the pending rows of this record are gone (record The APB edge rule of the
testbench).
