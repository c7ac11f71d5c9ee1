First whole sign-off
====================

Run ``e4-run3``, netlist ``01cccafb6027`` (``EPOCHS`` 4), the whole sign-off on the
final DEF and GDS of the layout flow. It took 101 minutes on four cores.

The verdict was ``SIGNOFF FAIL``. Twenty-two checks passed, among them equivalence, the
RTL proof, gate simulation, placement, routing (no marker), DRC (no marker outside the
classes that stock blocks break), LVS, the grid, power and IR drop. These figures came
with it:

============================= ===========
Figure                        Value
============================= ===========
setup slack                   +31.2 ps
hold slack                    -20.9 ps
clock-pin slew at TT          39.6 ps
clock skew                    147 ps
port skew                     81.1 ps
power                         179.1 mW
static IR drop                2.04 %
placed cells                  124,640
cell area                     16,553 um2
utilization                   56.7 %
============================= ===========

The failures and their causes:

.. code-block:: text

   FAIL slack       hold/func/SS: -0.020902 ns, wr_data[50] to u_ingress.g_entry[1].data[50]$_DFF_P_/D;
                    2585 of 47737 endpoints miss (TT -11.5 ps, FF -10.9 ps, shift alike)
   FAIL clocks      port_skew/func/SS/clk: 0.081083 ns (at most 0.05),
                    g_bank[3].u_bank.u_state.member[663]$_DFF_P_/CLK at 0.3817, mean 0.4627
   FAIL electrical  port_buffers: 12 ports meet logic with no buffer or pad between: wr_addr[0], ...
   FAIL structure   unread_input: apb_pwdata[16] to apb_pwdata[31]
   FAIL crossings   reset/rst_n: rst_n reaches g_bank[0].u_bank.u_merge_gate.u_icg.ENA, which is no
                    flip-flop, and 3847 more
   ERROR record     runs/signoff.csv has no row for sheathbill_pb
   OPEN mutants     23 of 30 caught (76.7 %, at least 85 %), on the pending list

- Hold. The port delays count from the register nearest the mean clock arrival, which the
  constraints pick when they are read. Our stages after the tree read them before any
  parasitics, so they picked a register whose arrival lay about 35 ps after the true mean,
  and every input hold path looked 35 ps better than at sign-off. Fix: from the tree on,
  each stage reads the constraints after its first estimate or extraction, and the routed
  stages read the parasitics once more after them.
- Port skew. The register named is the last of scan chain 15, which drives
  ``scan_out[15]``, and sign-off counts the scan ports among the ports with budgets. Our
  balancing left them out. Fix: the scan ports join the ports whose registers the clock tree
  stage balances. Sign-off's bound is 50 ps (5% of the period, the larger of its two).
- Port buffers. The placement repair had folded the buffers of twelve ``wr_addr`` inputs
  into logic. Fix: the repair after the tree puts a buffer back on every input whose net
  reaches more than buffers, and marks every port net so that later repairs keep it.
- Structure, crossings and mutants lie in the RTL and the sign-off configuration, not in
  the layout. The record check needs a first run with ``--record``.

The three layout fixes were run as ``e4-run4`` in a trial folder. The flow's own timing
there gave setup +38.8 ps and hold +17.7 ps at SS and +9.5 ps at FF, port registers -18.4 to
+33.6 ps at SS and -21.4 to +33.3 ps at FF, a largest clock-pin slew of 53.2 ps at SS, no
router marker and no input port without a buffer. On ``try3-e8`` the flow's slack came
within 4 ps of sign-off's, but ``e4-run4`` itself has had no sign-off run yet.
