Sheathbill-PB release 1.6
=========================

Release 1.6 of ``sheathbill_pb`` is a new base layout for every mask with the function of
release 1.5: the drain hold on an acknowledgment error is now in the RTL, each bank's
logic stands in its own slice, and the flow times on the same extraction as sign-off. The
outline, pins, pin order, period and every target are release 1.5's, and the abstract and
the boundary constraints equal release 1.5's byte for byte, so the block drops in where
release 1.5 stood. It is the commit that adds this note. Its design files, constraints,
flow, own checks and sign-off configuration are those of commit ``d7e9351``, on
which run ``release-9`` was made: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone with an empty build folder, which synthesized the RTL, laid it out to GDS, wrote the
hand-off views, ran the whole sign-off with the release bars and then the own checks.

Run ``release-9`` (108 min) gave ``SIGNOFF PASS`` with the release bars and an empty
pending list: 30 checks passed, among them lock, equivalence of the layout with the
synthesis, goals 11 of 11 (period 0.909 ns, cell area 14,661.9 of at most 15,000 um2,
power 180.9 of at most 181.6 mW, IR drop 2.34% of at most 2.5%), bench 16 of 16, coverage
100% lines and branches, mutants 26 of 30 and 19 of 20, gate simulation 24 of 24, DRC,
LVS, faults 17 of 17 and record 20 of 20. Every own check passed on the release layout.
Release 1.6 is signed off at 1.1 GHz.

Release 1.5 stays signed off by run ``release-8`` and is rebuilt from its own commit,
``fdd93ce`` (release note Sheathbill-PB release 1.5).

What changed, and why
---------------------

- Function. Release 1.5's patch is folded into ``rtl/``, ``tb/`` and ``design.json``, so
  the RTL, the bench and the synthesized netlist are release 1.5's patched ones (the
  netlist byte for byte). The bench equals the locked release 1.5 bench. Release 1.5's
  change files (patch, spare map, base sums, ECO configuration) leave the head, and the
  ECO machinery stays for a later fix on this base (integration notes, section Metal-only
  fixes on the release 1.6 base).
- Floorplan. The four bank slices tile the core. Every macro is turned over, so the data
  macros' address and clock pins face the tag compare and their read data the return
  buses, and it sits half an M4 track above its step so that its pins stay on tracks.
  Neighbouring slices' macros meet back to back, each slice has two 21.91 um channels, and
  each bank's cells are held to their slice during global placement (design plan, section
  Bank slices, reviewed before the layout in rows P1 to P12). Every bank keeps 99.7% or more
  of its registers in its slice, against 29% to 53% in release 1.5, and the macro nets fell
  from 341.6 to 290.1 mm.
- Timing on sign-off's extraction. Every stage that times routed wires reads OpenROAD's
  extraction, and the flow's worst setup at SS, hold at FF and port input lie within
  0.1 ps of sign-off's.
- Clock. Trunk branches over 80 um are repeated, the builder aims at 58 ps, and the spare
  flops join their leaves before the tree is sized, so the worst clock pin reads 67.9 ps at
  SS on sign-off's parasitics, 7.1 ps below the limit, where release 1.5 read 70.1 ps. The
  tree is shallower: 441.3 ps of mean insertion at SS against 473.9 ps.
- Spares. 82 clusters of 23 cells, with more inverters and buffers after the release 1.5
  fix, every register within 31.7 um of a spare of each kind.
- Sign-off configuration. The power goal is release 1.5's 181.6 mW. The own checks gain the
  registers-in-slice and macro-pins-on-tracks rules with their planted faults, and the
  base check now holds the outline, rows, pins, abstract pins and pin order to release
  1.5's and the macros to the new floorplan.

Figures
-------

==============================  =======================  =======================
Figure (sign-off)               release 1.5 (release-8)  release 1.6 (release-9)
==============================  =======================  =======================
setup at SS, functional         +7.8 ps                  +24.7 ps
hold at FF, TT, SS              +10.1, +16.0, +26.6 ps   +10.4, +16.3, +21.3 ps
IR drop VDD, VSS (estimate)     2.42%, 2.26%             2.34%, 2.23%
power on the workload           181.6 mW                 180.9 mW
cell area                       14,817.5 um2             14,661.9 um2
registers in slice, by bank     29% to 53%               99.7% to 100%
worst clock pin at SS (own)     70.1 ps                  67.9 ps
spare clusters, worst reach     67, 46.4 um after use    82, 31.7 um
scan chains, longest link       64, 352 flops, 504 um    64, 351 flops, 492 um
headroom at 833 ps              -63.5 ps (release 1.3)   -51.1 ps
==============================  =======================  =======================

What it holds
-------------

- The hand-off views are rebuilt: the GDS, netlist, SPEF, the SS, TT and FF timing models
  and the floorplan DEF change. The LEF abstract, the boundary SDC of both modes and the
  pin-order file equal release 1.5's.
- The integration notes, section Release 1.6, give the macro places, the clock figures and
  the spares.

Open items
----------

- The tag compare of banks 0 and 2 and the return hop of bank 2 keep less slack than in
  release 1.3 (record of the release 1.6 layout); every path of both classes keeps more
  than 135 ps.
- Spare reach is measured in a straight line across macros (review row P10), and two spare
  clusters centred over macros are spread over about 38 um.
- Review rows H2 and H10 stay open as the change defines them; the protocol model now shows
  H2's case, and no bench run reaches it.
- The SRAM views are typical-only, so timing through the macros, power, IR drop and the
  timing models are estimates.

What was not run
----------------

- ``make proofs`` and ``make endpoint-slack`` were not run on release 1.6.
- The path slack by bank is the flow's timer on sign-off's parasitics at SS, not sign-off's
  own report.
- No bench run reaches a tail that cannot retire during a hold; only the protocol model
  does.
- The spare reach does not route around macros.
