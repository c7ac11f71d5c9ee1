Own checks on bad inputs
========================

Each own check on the final layout was run once on the clean ``freeze-1`` layout
(netlist ``01cccafb6027``) and once with one bad input planted. We planted each fault
as the sign-off command plants a ``[[fault]]``: the project is copied, the patch is
applied, the build command damages a file in the copy's build folder, and then the
check's make target runs. The inputs are in ``tests/cases``. Each script writes the
damaged file beside the original and renames it over that file, so a built file that is
a link to a clean result is replaced and the result itself is left alone.

The clock report was run at SS in functional mode only (``CLOCK_MODES=func
CLOCK_PROCESSES=SS``), where both of its faults are planted. One session reads the
216 MB SPEF and takes about 2.5 minutes and 1.8 GB.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Clean
     - Faulty
     - Failing line
   * - ``make own-floorplan``
     - ``g_bank[2]`` data macro 1 mirrored from N to FN in the DEF
     - pass, 71 s
     - exit 2, 63 s
     - data macros 0 and 1 of bank 2 face east with no partner
   * - ``make scan-shift``
     - SE of ``u_lookup.lk_rsp_valid`` tied to ``1'b0`` in the netlist
     - pass, 11 s
     - exit 2, 16 s
     - chain 28 mismatched from cycle 352
   * - ``make own-xprop-reset``
     - D of ``u_drain.dr_valid`` fed from its own QN through an inverter
     - pass, 3 s
     - exit 2, 3 s
     - ``dr_valid`` unknown after reset
   * - ``make own-slvt-share``
     - every third LVT cell of the netlist moved to SLVT
     - pass (3.37%), 1 s
     - exit 2, 1 s
     - 35.58% SLVT, over 25%
   * - clock report, skew
     - 200 kohm on the SPEF wire into ``u_apb.response_rdata[0]/CLK``
     - exit 2 (clk spread), 153 s
     - exit 2, 159 s
     - the pclk port register 55.3 ps late
   * - clock report, slew
     - 250 ps clock-path limit in ``func.sdc`` (patch), 1 Mohm on the SPEF wire into
       ``g_bank[3].u_bank.mrg_tag[20]/CLK``
     - exit 2 (clk spread), 153 s
     - exit 2, 162 s
     - 1402.3 ps at that clock pin, over 250 ps
   * - ``make utilization``
     - die top moved from 223.56 to 245.88 um in the DEF
     - exit 2 (synthesized netlist at 43.4%), 20 s
     - exit 2, 23 s
     - outline 1.818:1
   * - ``make lookup-latency``
     - two more register stages on all 578 lookup response outputs in the netlist
     - pass (6 cycles), 6 s
     - exit 2, 4 s
     - an uncontended lookup answered after 8 edges

The failing lines as the checks printed them:

.. code-block:: text

   FAIL: data macro g_bank\[2\].u_bank.u_data0.u_ram faces east with no data macro facing back across 12.0 um
   FAIL: data macro g_bank\[2\].u_bank.u_data1.u_ram faces east with no data macro facing back across 12.0 um
   SCAN chain 28: 352 flops, not inverting, 256 bits compared, 184 mismatched from cycle 352
   scan_shift: FAIL 1 of 64 chains did not shift; see .../own_checks/scan_shift/sim.log
   XPROP UNKNOWN dr_valid is x at 46000 ps
   slvt_share: 45540 of 127985 standard cells are SLVT (35.58%), 82445 LVT, 0 RVT, limit 25%
   func SS: FAIL: port register u_apb.response_rdata[0]$_DFF_P_/CLK of pclk arrives +55.3 ps from the mean, over 30.0
   func SS: FAIL: clk slew 1402.3 ps at g_bank[3].u_bank.mrg_tag[20]$_DFF_P_/CLK (register), over the SDC's 250.0
   FAIL: the outline is 1.818:1, not 2:1 with the long edge north
   BENCH FAIL test=workload seed=1 cycle=1009: uncontended lookup of 000000100190 (bank 0) accepted at 1001 answered after 8 edges

Every check failed on its bad input with the line it should print, and none was missed.
No check was changed. The ``[[fault]]`` entries at the end of
``signoff/sheathbill_pb.toml`` carry these build commands and a fragment of each line.
``signoff validate`` accepts them, and ``signoff run`` with ``--only lock,design`` read
them and passed the design check (the lock check had nothing to compare in this checkout).

Checks that fail on the clean layout
------------------------------------

Three of the eight fail on the clean layout. The sign-off command will therefore reject
their fault entries, which must pass on a clean copy, until the clean check passes:

- The clock report at func SS places 1,215 port registers of ``clk`` more than 30 ps
  from the mean (-51.5 to +62.2 ps), which is the pending row ``port_register_spread``.
  The skew fault was planted on ``pclk``, whose port registers lie within -0.9 to
  +0.4 ps on the clean layout, so its failing line can be told apart from the clean
  failures. The slew line does not appear on the clean layout either.
- The utilization check holds the synthesized netlist to 50% of the core. It finds
  42,125 um2 with macros, or 43.4% of 97,080 um2, and asks for a core of 84,250 um2.
  The plan derives the freeze outline from the routed layout of ``e4-run3`` instead
  (48,432 um2, or 49.9%), and the final layout measures 50.3%. The check predates the
  freeze and no pending row lists it. We left it as it is. One fix would be to hold the
  final layout's cells, taps and macros to the target, as the plan's derivation does.
  The fault stretches the die, so its line is not the clean one.

The slew measurement only compares slews against a clock-path limit from the SDC
(``set_max_transition -clock_path``). The constraints set no such limit, so on the
project as committed it can report slews but never fail. The worst clock-pin slew at
func SS is 197.6 ps, at the clock pin of ``u_drain.g_skid[2].u_gate.u_icg``. The patch
adds a 250 ps limit for this fault only. With the limit alone the clean layout gave the
same 11 failures as without it and no slew line, so the failure comes from the damaged
parasitics.

From release 1.2 the constraints of both modes hold every clock-tree pin to 75 ps, so the
slew fault plants the damaged parasitics alone and the clock report must fail on the
constraints' own limit (``over the SDC's 75.0``). The release run with the release bars
plants it that way.

Notes
-----

- The first version of the lookup fault had flops without a reset. The bench stopped at
  cycle 4 on an unknown ``lk_rsp_valid``, and then on response bits set while valid was
  low, which shows that the bench works but not that the latency limit does. Each added
  stage is now cleared while ``rst_n`` is low, and the run then fails on latency.
- The bench stops at the first lookup over 7 edges. This fault therefore never reaches the
  script's own comparison of ``lookup_latency_cycles`` with its limit.
- The SLVT check prints the bare ``slvt_share: FAIL`` for every failure, so that
  fragment is the one its entry matches.

Not run: the clock report in shift mode and at TT and FF, a whole ``make signoff-own``,
and the ``faults`` check of the sign-off command itself.
