Sheathbill-PB release 1.5
=========================

Release 1.5 of ``sheathbill_pb`` is release 1.4 with the drain hold on an acknowledgment
error, made in metal alone on the release 1.4 database: no cell was added, removed,
moved or resized, and only metal and via masks change. It is the commit that adds this
note. Its design files, constraints, flow, own checks and sign-off configurations are
those of commit ``fdd93ce``, on which run ``release-8`` was made: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder, which rebuilt
release 1.4 from its own sources, found its final DEF and netlist equal to those of run
``release-7`` byte for byte, applied the ECO, and signed off the ECO configuration with
the release bars and then ran the own checks on the ECO layout.

Run ``release-8`` (89 min) gave ``SIGNOFF PASS`` for the ECO configuration with the release
bars and an empty pending list: 31 checks passed, among them lock, frozen (ports, pins,
pin order, outline, base layers, clock tree and the wires of V5 to Pad unchanged),
equivalence of the layout with the patched synthesis, the goals (16 of 16: no cell added,
removed, moved or resized, 56 nets rerouted of at most 56, and release 1.4's period, area,
power and IR drop goals), bench 16 of 16, coverage 100% lines and branches, mutants 26 of
30 and 19 of 20, gate simulation 24 of 24, DRC, LVS, faults 16 of 16 and record 20 of 20.
Every own check passed on the ECO layout. Release 1.5 is signed off at 1.1 GHz.

Release 1.4 stays signed off by run ``release-7``, and head rebuilds it as the base of the
ECO (release note Sheathbill-PB release 1.4).

The change
----------

CONTROL bit 2, HOLD_ON_ERROR, is read-write and resets to 0. While it and ACK_ERROR are
both 1 the drain takes no new line from the banks: no line is taken from the second
``clk`` edge after the rejection (or after the CONTROL write that sets the bit), at most
five lines already taken are handed over, and lines are taken again from the second edge
after a release, the first offered at the seventh. STATUS bit 16, DRAIN_HELD, reads 1
while the hold is in force and every line taken has been handed over. A core reset
clears the bit; an APB reset alone leaves it. With the bit at 0 the block is release
1.4's. The interface specification, section Drain hold on acknowledgment error, gives
every edge and same-edge case, as revised by the review of the change (design review,
rows H1 to H15).

How it was made
---------------

- RTL and bench. ``eco/hold_on_error.patch`` adds two registers, the issue gate and
  DRAIN_HELD to the RTL, and five hold tests, the hold in the reference model and the
  new bits in every run to the bench. ``make`` applies it to a copy in the build folder,
  so the release 1.4 sources rebuild release 1.4 exactly. The protocol model gained the
  hold and passed before the RTL was written (``make model``).
- Mapping. ``eco/hold_on_error.map`` writes the change in the spare kinds; 27 spares of
  clusters 6, 8, 26, 30, 53 and 60 (9 inverters, 6 NAND2, 5 NOR2, 3 AOI22, 2 buffers and
  2 flops) take it, each the nearest unused spare of its kind to its anchor. The hold is
  registered in a spare flop beside the drain, 160 um from the APB registers, and joins
  the issue decision at its pace input, where it costs the paths to the banks nothing.
- Scan. The two flops join chains 62 and 34 in metal, which grow to 352 flops and gain
  one inversion each; the scan shift check shifts through all 64 chains.
- Routing. The 56 changed nets were laid again on M2 to M5 with every other wire held
  (the design plan, section Release 1.5 ECO).
- The ECO stage times on OpenROAD's extraction, as sign-off does; its SPEF equals
  sign-off's. The flow's own extraction had put the worst port input 6 ps above sign-off
  on release 1.4 (the clock tree 2% fast, single port nets up to 10% light); the release
  1.4 base keeps it, and the next base layout is to take the same extraction.

Masks
-----

The release 1.5 GDS differs from release 1.4's on M1, V1, M2, V2, M3, V3, M4, V4 and M5
(270, 270, 1,355, 516, 1,525, 357, 1,344, 459 and 713 shapes, ``make gds-layers``). Every
layer below M1, V5 and everything above it are unchanged, which sign-off's frozen check
confirms for the base layers and for V5 to M9. The M1 and V1 shapes are via landings on
cell pins, since every spare's pins are on M1.

Figures
-------

====================================  =======================  ==========================
Figure (sign-off)                     release 1.4 (release-7)  release 1.5 (release-8)
====================================  =======================  ==========================
setup at SS, functional               +8.3 ps                  +7.8 ps
hold at FF, TT, SS                    +10.1, +16.0, +26.6 ps   +10.1, +16.0, +26.6 ps
IR drop VDD, VSS (estimate)           2.42%, 2.26%             2.42%, 2.26%
power on the workload (estimate)      181.6 mW                 181.6 mW
cell area                             14,817.5 um2             14,817.5 um2
cells added, removed, moved, resized  -                        0, 0, 0, 0
nets rerouted                         -                        56
spares used                           -                        27 of 1,541
changed layers                        -                        M1, V1, M2 to M5, V2 to V4
scan chains                           64, at most 351          64, at most 352
====================================  =======================  ==========================

Setup lost 0.5 ps on release 1.4's worst path with the same delays: its input delay now
counts from another register nearest the mean clock arrival, 0.5 ps later, since the two
used spare flops are timed registers (record of the release 1.5 sign-off).

What it holds
-------------

- The hand-off views are rebuilt from the release 1.5 database: the timing models, the
  netlist, the SPEF and the GDS change. The abstract's pins and the pin-order file equal
  release 1.4's (the views' pin-order check and the own base check).
- The integration notes, section Release 1.5, give the two new bits, the used spares,
  the chain lengths and the changed masks.

Open items
----------

- DRAIN_HELD stays 0 if the tail cannot retire during a hold, with lines read ahead in the
  drain (review row H2); firmware polls with a time-out. CONTROL bit 2 is written by every
  CONTROL write (H10).
- The unused spares now leave 168 registers beyond 40 um of a spare of some kind (46.4 um
  at worst, the inverter around clusters 6 and 30).
- Kept from release 1.4: bank logic partly outside its slices (29% to 53% of each bank's
  registers inside; the tag compare and return hop keep more than 80 ps), the typical-only
  SRAM views, the mutant survivors (five, none in the new logic), and the flow's own
  extraction against sign-off's on the base layout (to change with the next base).

What was not run
----------------

- The base configuration was not signed off again, since its layout equals release-7's.
- ``make apb-runs``, ``make apb-faults``, ``make mutants-proof`` and the four-state bench
  fault were not rerun on the patched design. The protocol model has no edges; the edges
  and same-edge cases rest on the bench. The bench does not reach a tail that cannot
  retire during a hold.
- The touched paths were compared with sign-off through the identical SPEF and the worst
  paths only; sign-off reports no path through a given net.
