Baseline sign-off of the freeze layout
======================================

Run ``baseline``: the whole sign-off with ``--record`` on ``freeze-1``, the freeze
netlist ``01cccafb6027`` laid out by the committed scripts at commit ``af0ad22`` (outline
447.12 x 223.56 um). It took 110 minutes on four cores and at most 12.6 GB, and wrote the
first ``runs/signoff.csv``.

The verdict was ``SIGNOFF FAIL``: 25 checks passed, ``record`` failed and ``mutants``,
``crossings`` and ``clocks`` stayed open on their pending rows. Among the checks that
passed were slack (36 items, every mode and corner), electrical, structure with the APB
allow entry, equivalence, the RTL proof, gate simulation, LVS, DRC within the classes
that stock blocks break, power and IR drop.

============================= ================================
Figure                        ``baseline``
============================= ================================
setup slack                   +50.0 ps
hold slack                    +8.9 ps
power                         179.8 mW (estimate, typical SRAM views)
cell area                     16,885 um2
die area                      99,958 um2, aspect ratio 2.00
timed endpoints               98,093
============================= ================================

.. code-block:: text

   OPEN  crossings  fail reset/rst_n: rst_n reaches g_bank[0].u_bank.u_merge_gate.u_icg.ENA,
                    which is no flip-flop, ... and 3848 more
                    fail other/rst_n: rst_n, presetn: matches no crossing that an earlier
                    entry has not taken
                    note: mode shift only shifts scan chains, and was not searched
   OPEN  clocks     fail port_skew/func/SS/clk: 0.064646 ns (at most 0.05),
                    u_drain.port_addr[0]$_DFF_P_/CLK at 0.5596, mean 0.495; 328 of 6416 over
                    (TT 56.8 ps, 38 over; FF 51.4 ps, 7 over)
   OPEN  mutants    fail all: 23 of 30 caught (at least 85%)
   FAIL  record     fail pending/*: nothing fails under the pending row sheathbill_pb:record

The classes and their fixes:

- Crossings. Synthesis had built the reset synchronizer's test_mode multiplexer as an
  AO222 with the consensus term ``rst_in_n & stable``, which the case value on
  ``test_mode`` does not cut. The bypass is now one kept AO22 with an inverter, and the
  shift-mode entry goes, since sign-off does not search the shift mode. On the new
  netlist (run ``try5``) the crossings check passes but for the stale pending row.
- Clocks. The port registers behind the drain and lookup response gates arrived late,
  and the scan chains ended inside the banks. The fix is the port register feeds of
  ``port_register_feeds.rst``.
- Mutants. The picker's add-back and a term of the drain grant were proved to have no
  effect and removed (``make proofs``); the mutants check then catches 26 of 30 and 18
  of 20.
- Record. The run wrote the figures; the pending row goes.

The shift-mode sessions that sign-off writes time the registers behind the clock gates:
the hold report of shift at SS runs its clock through ``u_ingress.g_entry[4].u_gate.u_icg``
to ``u_ingress.g_entry[4].data[475]``. The gap that the own clock report had in shift
mode was its own and is mended there.
