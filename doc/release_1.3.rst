Sheathbill-PB release 1.3
=========================

Release 1.3 of ``sheathbill_pb`` is the DDR5-4400 grade: the core clock ``clk`` runs at
909 ps (1.1 GHz rounded down to a whole ps) in the functional mode, with the function,
outline, pins and pin order of release 1.2. It is the commit that adds this note. Its
design files, constraints, flow and sign-off configuration are those of commit
``142a879``, on which run ``release-5`` was made: ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone with an empty build folder, which synthesized the RTL, laid it out
through the closing ECO stage, wrote the GDS, views and pin-order file, ran the whole
sign-off, renewed the sign-off record and then ran the project's own checks on the final
layout.

Run ``release-5`` gave ``SIGNOFF OPEN``: 24 checks passed, among them lock and the goals
of at most 0.909 ns for the period, 15,000 um2 of standard cells, 185 mW on the workload
and 2.5% of IR drop (goals 11 of 11), and bench, coverage, mutants and gate simulation
are open on the pending list. All four come from one run of the locked testbench,
``test=apb,seed=1``, which fails at 909 ps on the bench's own assumption about the APB
crossing (Open items). Every own check passed on the final layout. Release 1.3 is
therefore not signed off at 1.1 GHz. The run with the release bars, ``release-5-bars``
(``signoff run signoff/sheathbill_pb.toml --release`` on the same build with the new
record in place), gave ``SIGNOFF FAIL``, because the bars take no open row: bench and gate
simulation failed and coverage and mutants could not run, and the other 26 checks passed,
among them faults (8 of 8), record (20 of 20) and the goals (11 of 11).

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
- Pending list. The locked bench's run ``test=apb,seed=1`` fails at 909 ps, and coverage,
  mutants and gate simulation fail behind it (see Open items).

Figures
-------

==============================================  ==================  ==================
Figure                                          release 1.2         release 1.3
                                                (``release-4``)     (``release-5``)
==============================================  ==================  ==================
``clk`` period (goal at most 0.909 ns)          1.0 ns              0.909 ns
setup at SS, sign-off                           +29.7 ps            +8.8 ps
hold at FF, sign-off                            +8.3 ps             +6.4 ps
standard cell area, sign-off (goal 15,000 um2)  14,576.2 um2        14,372.7 um2
power on the workload at TT (goal 185 mW)       172.3 mW            180.2 mW
static IR drop, worse rail (goal 2.5%)          2.31%               2.43%
SLVT share (own check, at most 25%)             2.02%               6.07%
hold buffers (``make cell-kinds``)              8,723               5,120
placed cells, sign-off                          100,331             99,095
worst clock-tree pin slew at SS (own report)    67.6 ps             63.8 ps
scan wire, pin to pin, on one tree              109.4 mm            98.6 mm
==============================================  ==================  ==================

Power and IR drop rest on the SRAMs' typical-only views and on the specification's fixed
macro power, and are estimates. Of the 7.9 mW added, 6.5 mW is in the macros' own views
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

- The RTL and testbench of release 1.2 (the testbench equals the locked one), the
  constraints, flow and sign-off configuration of release 1.3.
- Hand-off views of the release 1.3 layout, which ``make views`` builds in
  ``build/flow/views``: GDS, LEF abstract, SS, TT and FF timing models at 909 ps, the
  netlist with scan, SPEF, the constraints of each mode and the floorplan DEF. The
  abstract and the pin-order file are those of release 1.2. The timing models, the power
  and the IR drop rest on the SRAMs' typical-only views and are estimates.
- The integration notes and the sign-off results of run ``release-5``, in ``doc/``.

Open items
----------

- The locked bench's run ``test=apb,seed=1`` fails at 909 ps. Its ACK_ERROR sweep takes
  one count of ``clk`` edges from the ``pclk`` edge that starts an APB write to the edge at
  which the write acts in the core. That count is fixed when a 10 ns ``pclk`` period holds
  a whole number of ``clk`` periods, as at 1.0 ns, and moves by one edge with the phase at
  909 ps (910 ps as the bench applies it). Seed 1 passes at 1.0 and 0.9 ns, and seeds 2
  to 4 pass at 909 ps. The testbench is locked and the run stays in the list, so bench,
  coverage, mutants and gate simulation are open (record The APB test of the locked
  testbench at 909 ps). Coverage and mutants were last measured on this RTL at 1.0 ns in
  release 1.2.
- The setup and hold margins at 909 ps are thin (+8.8 ps and +6.4 ps). The port inputs
  and the lookup port compare are the closest classes.
- The SRAM views are typical-only, so timing through the macros, the power, the IR drop
  and the timing models are estimates.

Other runs, and what was not run
--------------------------------

- The RTL is that of release 1.2, so neither ``make mutants-proof`` nor ``make model`` had
  a changed RTL to judge. Both were run all the same. The three protocol models of
  ``make model`` pass and each of its five broken copies gives the expected
  counterexample. ``make mutants-proof`` stops as the mutant check does, since the APB
  run fails with no mutant on.
- No layout was made for 833 ps.
