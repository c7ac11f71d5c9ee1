Sheathbill-PB release 1.3
=========================

Release 1.3 of ``sheathbill_pb`` is the DDR5-4400 grade: the core clock ``clk`` runs at
909 ps (1.1 GHz rounded down to a whole ps) in the functional mode, with the function,
outline, pins and pin order of release 1.2. It is the commit that adds this note. Its
design files, constraints, flow and sign-off limits are those of commit ``142a879``, and
its testbench, interface specification and sign-off faults those of commit ``72b1d50``,
on which run ``release-6`` was made: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone with an empty build folder, which synthesized the RTL, laid it out through the
closing ECO stage, wrote the GDS, views and pin-order file, ran the whole sign-off with
the release bars and then the project's own checks on the final layout.

Run ``release-6`` gave ``SIGNOFF PASS`` with the release bars and an empty pending list:
30 checks passed, among them lock, the goals of at most 0.909 ns for the period, 15,000
um2 of standard cells, 185 mW on the workload and 2.5% of IR drop (goals 11 of 11), bench
16 of 16 with 909 ps applied, coverage 100% of lines and branches, mutants 27 of 30 and
19 of 20, gate simulation 24 of 24, faults 10 of 10 and record 20 of 20. Every own check
passed on the final layout. Release 1.3 is signed off at 1.1 GHz.

The first runs of release 1.3 on ``142a879``, ``release-5`` (``SIGNOFF OPEN``) and
``release-5-bars`` (``SIGNOFF FAIL``), stopped on one bench run, ``test=apb,seed=1``: its
ACK_ERROR sweep carried one count of ``clk`` edges from one APB write to another, which
holds only when a ``pclk`` period holds a whole number of ``clk`` periods (record The APB
test of the locked testbench at 909 ps). The interface specification now gives the edge
at which an APB access acts, and the bench takes it for each write (What changed). The
layout of ``release-6`` equals that of ``release-5`` byte for byte.

Release 1.2 stays the 1.0 GHz part, signed off by run ``release-4`` and rebuilt from its
own commit (release note Sheathbill-PB release 1.2).

What changed
------------

- Constraints. ``clk`` is 909 ps in the functional mode and in the views' constraints.
  The port delays stay in ps, so every ``clk`` port has 91 ps less inside the block. The
  functional-mode scan ports keep 40% of the period each side (363.6 ps). Uncertainty,
  derates, the reset and crossing bounds of 1 ns and the shift mode are unchanged.
- Flow. The RTL is that of release 1.2. Synthesis and every repair stage work against the
  new period with their release 1.2 settings, which closed every path class that failed
  on the release 1.2 layout (record Release 1.2 layout timed at 909 ps). The scan chains
  go out and back through neighbouring clock subtrees from their end registers. Each
  timed stage reports its setup paths by cycle class, and ``make retime`` times a routed
  layout at another period.
- Sign-off configuration. Goals of at most 0.909 ns for the period, 15,000 um2 of
  standard cells, 185 mW on the workload and 2.5% of static IR drop.
- Interface specification, section APB accesses. An access acts at the fourth ``clk``
  edge after its request edge R, the ``pclk`` edge that samples its setup phase (the
  ``pclk`` edge after it for an access back to back), and meets the acknowledgment
  sampled at the third. A ``clk`` edge at the same simulated instant as R is not counted;
  in silicon the synchronizer may act one edge earlier or later; the count of ``clk``
  edges in a ``pclk`` period is not fixed. A rejection at the acting edge keeps ACK_ERROR
  set, as before.
- Testbench. The top file takes the acting edge of every timed write from that rule and
  the clock edges seen during the write, compares every offset exactly, sweeps a write
  that clears ACK_ERRORS, one that clears ACK_ERROR and a back-to-back write, times the
  first access after each reset, and applies the ``clk`` period exactly to 1 ps (909 ps
  was 910 ps). The reference model, scoreboard and simulation models are unchanged.
  ``make apb-runs`` runs the APB test over periods and seeds, and ``make apb-faults``
  plants two RTL faults, which are also sign-off faults (record The APB edge rule of the
  testbench).
- Pending list. Empty: the four rows of ``release-5`` (bench, coverage, mutants and gate
  simulation, all behind ``test=apb,seed=1``) are gone.

Figures
-------

==============================================  ==================  ==================
Figure                                          release 1.2         release 1.3
                                                (``release-4``)     (``release-6``)
==============================================  ==================  ==================
``clk`` period (goal at most 0.909 ns)          1.0 ns              0.909 ns
setup at SS, sign-off                           +29.7 ps            +8.8 ps
hold at FF, sign-off                            +8.3 ps             +6.4 ps
standard cell area, sign-off (goal 15,000 um2)  14,576.2 um2        14,372.7 um2
power on the workload at TT (goal 185 mW)       172.3 mW            180.3 mW
static IR drop, worse rail (goal 2.5%)          2.31%               2.43%
SLVT share (own check, at most 25%)             2.02%               6.07%
hold buffers (``make cell-kinds``)              8,723               5,120
placed cells, sign-off                          100,331             99,095
worst clock-tree pin slew at SS (own report)    67.6 ps             63.8 ps
scan wire, pin to pin, on one tree              109.4 mm            98.6 mm
bench runs passed                               16 of 16            16 of 16
line and branch coverage                        99.7%, 99.4%        100%, 100%
mutants caught, all and control                 27 of 30, 18 of 20  27 of 30, 19 of 20
==============================================  ==================  ==================

The layout figures are those of ``release-5`` too, whose layout is the same; its power
was 180.2 mW, with the bench applying 910 ps. Power and IR drop rest on the SRAMs'
typical-only views and on the specification's fixed macro power, and are estimates. Of
the 7.9 mW that ``release-5`` added, 6.5 mW is in the macros' own views
and the rest in the cells and the clock, all from the faster clock.

Headroom at 833 ps
------------------

Timed at 833 ps (DDR5-4800 at 1.2 GHz) with its own parasitics and no new layout, the
final layout misses by 63.5 ps. The port inputs (-63.5 ps, 4,606 endpoints), the lookup
port compare (-60.9 ps), the bank state picker (-55.5 ps), the ingress arbitration
(-45.6 ps), the port outputs (-24.5 ps), the epoch count (-14.7 ps) and the lookup
ready (-2.0 ps) fail. The tag compare keeps +37.4 ps, the drain picker +30.4 ps, the
return hop +82.8 ps, the byte merge +137.5 ps and the write hop over +150 ps. The plan's
Timing section gives the worst path of each class.

What it holds
-------------

- The RTL of release 1.2, the testbench with the APB edge rule (its reference model,
  scoreboard and simulation models equal the locked ones), and the constraints, flow
  and sign-off configuration of release 1.3.
- Hand-off views of the release 1.3 layout, which ``make views`` builds in
  ``build/flow/views``: GDS, LEF abstract, SS, TT and FF timing models at 909 ps, the
  netlist with scan, SPEF, the constraints of each mode and the floorplan DEF. The
  abstract and the pin-order file are those of release 1.2. The timing models, the power
  and the IR drop rest on the SRAMs' typical-only views and are estimates.
- The integration notes and the sign-off results of run ``release-6``, in ``doc/``.

Open items
----------

- The setup and hold margins at 909 ps are thin (+8.8 ps and +6.4 ps). The port inputs
  and the lookup port compare are the closest classes.
- The SRAM views are typical-only, so timing through the macros, the power, the IR drop
  and the timing models are estimates.
- In the four-state simulator the bench prints BENCH PASS but exits with status 1: the
  256 member-gate assertions of ``pb_bank_state`` fail at time 0 on X operands. The
  assertions are RTL and stay as they are in this release.
- The bench checks the APB edge rule through ACK_ERRORS and ACK_ERROR only, and as
  simulation gives it; the one-edge uncertainty in silicon is stated, not shown.
- Four mutant survivors remain (testbench notes, Mutants).

Other runs, and what was not run
--------------------------------

- The RTL is that of release 1.2, so neither ``make mutants-proof`` nor ``make model`` had
  a changed RTL to judge. Both were run all the same. The three protocol models of
  ``make model`` pass and each of its five broken copies gives the expected
  counterexample. ``make mutants-proof`` ran on the bench with the edge rule before its
  first-access writes: 27 of 30 and 18 of 20, with the five survivors of that bench.
- No layout was made for 833 ps.
