Sheathbill-PB release 1.7
=========================

Release 1.7 of ``sheathbill_pb`` mends the idle close and is laid out again on the release
1.6 floorplan. The outline, pins, pin order, macro places, power grid, period and every
target are release 1.6's, and the abstract and the boundary constraints equal release
1.6's byte for byte, so the block drops in where release 1.6 stood. It is the commit that
adds this note. Its design files, constraints, flow, own checks and sign-off configuration
are those of commit ``09bbf1e``, on which run ``release-10`` was made: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder, which synthesized
the RTL, laid it out to GDS, wrote the hand-off views, ran the whole sign-off with the
release bars and then the own checks.

Run ``release-10`` (58 min) gave ``SIGNOFF PASS`` with the release bars and an empty
pending list: 30 checks passed, among them lock, equivalence of the layout with the
synthesis, goals 11 of 11 (period 0.909 ns, cell area 14,610.7 of at most 15,000 um2,
power 180.5 of at most 181.6 mW, IR drop 2.34% of at most 2.5%), bench 16 of 16, coverage
100% lines and branches, mutants 27 of 30 and 19 of 20, gate simulation 24 of 24, DRC,
LVS, faults 18 of 18 and record 20 of 20. Every own check passed on the release layout.
Release 1.7 is signed off at 1.1 GHz.

Release 1.6 stays signed off by run ``release-9`` and is rebuilt from its own commit,
``d7e9351`` (release note Sheathbill-PB release 1.6).

What changed, and why
---------------------

- Function. The idle timer expires once the idle count is at least IDLE_CYCLES - 1, and
  the count stops at 65,535, so an IDLE_CYCLES written below the idle time already counted
  closes the open epoch within a few cycles, however long the block has been idle
  (interface specification, section Epochs). The bench equals the locked bench, whose ``apb`` run turns the timer on below the idle time
  passed, after 3,000 and after 66,000 idle edges. IDLE_CYCLES is the only threshold that
  firmware writes, so no other count of the block can pass one unseen.
- Synchronizers. Each synchronizer's first stage stands beside its second stage: the
  layout moves each first stage beside the flop it feeds before the stitched placement is
  legalized, and the floorplan check holds the two within 10 um, with a planted fault
  (design plan, section Clocks and resets; record of the release 1.7 layout).
- Interface specification and integration notes. Four statements now say what the block
  does (the counters' counting edges, the flush cut, the start of the idle count, the
  epoch gap at short acknowledgment latencies), and the merge window, an uncontended
  lookup, ``dr_valid`` after a take, byte addresses, reserved bits, the queue while a
  close waits, STATUS bit 15 and the APB and lookup edges around a reset are stated.
- Release 1.5's change files are back in the tree under ``eco/release_1_5``, outside the
  build and CI; they run at ``fdd93ce``.

Figures
-------

==============================  ========================  ========================
Figure (sign-off)               release 1.6 (release-9)   release 1.7 (release-10)
==============================  ========================  ========================
setup at SS, functional         +24.7 ps                  +24.7 ps
hold at FF, TT, SS              +10.4, +16.3, +21.3 ps    +10.4, +15.0, +16.8 ps
IR drop VDD, VSS (estimate)     2.34%, 2.23%              2.34%, 2.24%
power on the workload           180.9 mW                  180.5 mW
cell area                       14,661.9 um2              14,610.7 um2
port registers around the mean  15.6 ps                   20.4 ps
worst clock pin at SS (own)     67.9 ps                   63.5 ps
``pclk`` mean insertion at SS   70.9 ps                   67.2 ps
spare clusters, worst reach     82, 31.7 um               68, 29.3 um
scan chains, longest link       64, 351 flops, 492 um     64, 351 flops, 507 um
headroom at 833 ps (flow)       -51.1 ps                  -52.9 ps
==============================  ========================  ========================

What it holds
-------------

- The hand-off views are rebuilt: the GDS, netlist, SPEF, the SS, TT and FF timing models
  and the floorplan DEF (which differs from release 1.6's in net names alone) change. The
  LEF abstract, the boundary SDC of both modes and the pin-order file equal release 1.6's.
- The integration notes, section Release 1.7, give the clock figures and the spares, and
  their section on metal-only fixes now takes release 1.7 as the base.

Open items
----------

- The tag compare of banks 0 and 2 and the return hop of bank 1 keep less slack than in
  release 1.3 (record of the release 1.7 layout); every path of both classes keeps more
  than 120 ps.
- The flow's final stage times SS and FF together against one port reference register,
  and reads setup 1.2 ps below sign-off, which picks one a corner; the plan asks for 1 ps.
- Spare reach is measured in a straight line across macros (review row P10).
- Review rows H2 and H10 stay open; the protocol model shows H2's case, and no bench run
  reaches it.
- The SRAM views are typical-only, so timing through the macros, power, IR drop and the
  timing models are estimates.

What was not run
----------------

- The proofs, the protocol models and ``make endpoint-slack`` ran outside the release run
  (records of the release 1.7 function and layout).
- The path slack by bank is the flow's timer on sign-off's parasitics at SS, not sign-off's
  own report.
