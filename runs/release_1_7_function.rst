Release 1.7 function: the idle close
====================================

Release 1.7 changes one thing in the RTL: the idle count of ``pb_ingress`` stops at its top
value, 65,535, and the idle timer expires when the count is at least IDLE_CYCLES - 1
(interface specification, section Epochs, the idle reason). The bench equals the locked
bench, whose ``apb`` run now turns the timer on below the idle time already passed.

The bench's ``apb`` run at 909 ps
---------------------------------

``make bench-sim BENCH_PLUSARGS='+test=apb +seed=1 +period_ns=0.909'`` in the simulator,
on three copies of the sources with the locked bench:

=======================================  ==================================================
RTL                                      Result
=======================================  ==================================================
release 1.6 (equality, wrapping count)   BENCH FAIL at cycle 10,038: IDLE_CYCLES 100 set
                                         after 3,000 idle edges at cycle 9,537, no drain
compare of "at least" alone              BENCH FAIL at cycle 76,076: IDLE_CYCLES 65,280
                                         set after 66,000 idle edges at cycle 75,675, no
                                         drain (the count had wrapped)
release 1.7 (stopping count, at least)   BENCH PASS, 93,244 edges
=======================================  ==================================================

IDLE_CYCLES is the only threshold that firmware writes. The other counts of the block
(the ingress queue, the drain's skid queue and pace, the epochs' line counts and the event
counters) are compared with constants or only count, so the idle count is the one place
where a count could pass a lowered threshold unseen.

Reruns on the release 1.7 RTL
-----------------------------

Each ran once on the sources of commit ``65a36e7`` in its own build folder, beside the
layout runs, at up to 8 threads. Times are wall times.

==========================  ========  =======================================================  =======
Target                      Verdict   Figures                                                  Time
==========================  ========  =======================================================  =======
sign-off, bench, coverage   pass      bench 16 of 16, coverage 3 of 3 items (``signoff run``   64 s
                                      ``--only bench,coverage``)
``make apb-runs``           pass      32 of 32 runs pass (1.0, 0.909, 0.833 and 0.937 ns,       274 s
                                      seeds 1 to 8)
``make apb-faults``         pass      16 of 16 runs fail for each of the two planted faults     531 s
``make mutants-proof``      pass      27 of 30 caught (2 proved equivalent, 1 set aside),       298 s
                                      control 19 of 20
``make bench-sim-all``      pass      12 of 12 runs, no failed assertion                        7 s
``make bench-sim-fault``    pass      the planted member-row fault fails ``reset_core`` with    1 s
                                      332 failed assertions, as it must
``make proofs``             pass      the three proofs pass and their three broken copies       665 s
                                      fail, on the sources of ``2c71b3c``
``make model``              pass      13 of 13 runs as expected, 5 pass and 8 give their        344 s
                                      counterexample
==========================  ========  =======================================================  =======

The mutants are drawn from the RTL, so the changed ingress draws another set. The control
mutant on the idle count's clear (``arrive || !head_nonempty`` inverted) is caught by the
``apb`` run. The survivors are four of release 1.6's five: the APB ``armed`` flag, the
clock of bank 2's merge gate, bit 168 of bank 1's tag write data and the tag enable of
bank 0 held high. Bit 2 of the reset value of the ingress age is now proved equivalent.

The protocol models read no RTL: they model the idle timer as a close that may come
whenever the open epoch holds a line. Their passing runs keep release 1.6's state counts
(``epoch`` 3,915,838, ``epoch_hold`` 876,310, ``epoch_hold_lost_ack`` 1,190,030,
``bank_contention`` 767,082, ``bank_park`` 1,526,830). This machine had no Rumur, so
``make model`` ran after Debian's ``rumur`` was installed, as the README asks.
