Release 1.6 function: the folded drain hold
===========================================

Release 1.5 built the drain hold on acknowledgment error as a patch that the flow applied
to a copy of the sources. Release 1.6 has it in ``rtl/`` and ``tb/``, and the bench equals
the locked release 1.5 bench. Release 1.5 ran the design checks, the bench and the mutants
on its patched copy but not the protocol models, the APB sweeps, the mutant proofs with
their larger patience or the four-state runs. These ran once on the folded sources of
commit 25a46b4, each in its own build folder, at up to 8 threads. Times are wall times on
a shared machine.

==========================  ========  =======================================================  =======
Target                      Verdict   Figures                                                  Time
==========================  ========  =======================================================  =======
``make model``              pass      11 of 11 runs as expected, 4 pass and 7 give their        430 s
                                      counterexample
``make apb-runs``           pass      32 of 32 runs pass (1.0, 0.909, 0.833 and 0.937 ns,       373 s
                                      seeds 1 to 8)
``make apb-faults``         pass      16 of 16 runs fail for each of the two planted faults     723 s
``make mutants-proof``      pass      all 26 of 30 caught (1 proved equivalent, 1 set aside),   343 s
                                      control 19 of 20
``make bench-sim-all``      pass      12 of 12 runs, no failed assertion                        10 s
``make bench-sim-fault``    pass      the planted member-row fault fails ``reset_core`` with    1 s
                                      332 failed assertions, as it must
==========================  ========  =======================================================  =======

The passing model runs have exactly release 1.5's state counts (``epoch`` 3,915,838,
``epoch_hold`` 876,310, ``bank_contention`` 767,082, ``bank_park`` 1,526,830). The mutant
survivors are release 1.5's five: the APB ``armed`` flag, the clock of bank 2's merge gate,
bit 168 of bank 1's tag write data, bit 2 of the reset value of the ingress age, and the
tag enable of bank 0 held high. None lies in the drain hold's logic.

A lost acknowledgment
---------------------

Review row H2 asks what the drain hold does when the tail cannot retire because an
acknowledgment of one of its lines never comes. The bench cannot reach that case, since
its controller acknowledges every line. The epoch model now can: with ``LOST_ACKS`` 1 the
controller writes the oldest line to the media and loses its acknowledgment once, and
rejections of other epochs still start holds. ``DRAIN_HELD`` is modelled as the RTL builds
it, the hold with an empty skid queue and a free port register.

======================================  ====================================  ==========  ======
Run                                     Result                                States      Time
======================================  ====================================  ==========  ======
``epoch_hold_lost_ack``                 passed                                1,190,030   45 s
``epoch_hold_lost_ack_tail_only``       counterexample as expected, 11 steps  11,936      1 s
======================================  ====================================  ==========  ======

The passing run shows that the drain stops for good after a lost acknowledgment, with or
without a hold: the tail never retires, no later line is handed over, and lines read ahead
into the next epoch stay in the drain. The block waits without a time-out, but it does
not deadlock, since every other line is still acknowledged and host steps stay possible.
During a hold ``DRAIN_HELD`` stays 0 while a line read ahead waits, and a kept hold ends
with ``DRAIN_HELD`` at 1 only when nothing was read ahead. No line is issued while held,
and nothing is lost, handed over twice or reordered. The planted run builds ``DRAIN_HELD``
from the tail's lines alone, and its 11-step counterexample is the case of row H2.

Probe invariants, one at a time in scratch copies, showed that each ending is reached, and
four further planted faults showed that each new check can fail. Two scratch plants proved
nothing, since an older check caught them first, and they are not counted. The model
leaves out more than one lost acknowledgment, a late one, and the bank model, and it has a
single skid line for the skid queue and the port register.
