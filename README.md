# Sheathbill-PB

Sheathbill-PB is the epoch-ordered persist buffer of one DDR5 channel in a CXL
persistent-memory expander. Host writes are coalesced per line and per epoch in four
banks of SRAM, and each epoch is handed to the DDR5 controller's write port only after
every line of the epoch before it has been acknowledged by the media. A lookup port
returns the newest buffered bytes of a line so that the controller can merge reads, and
APB holds configuration, status and counters. The block is one flat level,
`sheathbill_pb`, in ASAP7, with 24 SRAM macros placed among the standard cells, on a
447.12 x 223.56 um die. The core runs at 1.1 GHz (909 ps) for the DDR5-4400 grade.
Release 1.7 mends the idle close, so that an IDLE_CYCLES written below the idle time
already passed closes the open epoch at once, and is laid out again on the floorplan of
release 1.6, in which each bank's logic stands in its own slice. The outline, pins, pin
order, macro places and the abstract are those of release 1.6, so the block drops in
where release 1.6 stood. Release 1.5 added the drain hold on an acknowledgment error in
metal alone on the spare cells of release 1.4, and release 1.2 is the 1.0 GHz part.

![Cells by unit](doc/images/placed.png)

The release 1.7 layout of run release-10 (the layout of r17-3), cells coloured by unit,
with each bank's slice outlined in magenta: the four slices tile the core west to east,
each with its data macros at its edges and back to back in its middle, its tag and mask
macros along the south edge and its logic in the channels between the macros and the band
above them. The ingress, lookup and drain logic stand in the north strip below their pins
(the bands along the edges), with the clock trunk in black. Most gates carry no unit name
after synthesis and are grey.

![Spare cells](doc/images/spares.png)

The 68 spare clusters of the same layout, by kind, with the 40 um reach of each cluster
as a diamond and one cluster enlarged.

![Routed window](doc/images/routed.png)

A 24 by 16 um window of the routed north strip, M2 to M7. The congestion map of the same
run is `doc/images/congestion.png`. The pictures are drawn by `flow/picture_units.py`,
`flow/picture_spares.py`, `flow/picture_routed.py` and the report stage (`make pictures`).

## Release 1.7

Release 1.7 changes one thing in the RTL: the idle count stops at its top value and is
compared with "at least", so the idle timer expires once IDLE_CYCLES - 1 idle cycles have
passed, even when firmware writes IDLE_CYCLES below the time already counted (interface
specification, section Epochs). The bench equals the locked bench, whose `apb` run now
turns the timer on after 3,000 and after 66,000 idle edges. The layout is made again on
the release 1.6 floorplan and flow, which now moves each synchronizer's first stage beside
its second stage before the stitched placement is legalized; the floorplan check holds
the two within 10 um. The interface specification and the integration notes also state
the counters' edges, the flush cut, the idle count's start, the epoch gap, the merge
window and the reset edges as the block has them. The records are
`runs/release_1_7_function.rst`, `runs/release_1_7_layout.rst` and
`runs/release_1_7_signoff.rst`, and the release note is Sheathbill-PB release 1.7, in
`doc/`.

Release 1.7 is signed off by run release-10, `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of commit 09bbf1e with an empty build folder (58 min). Its final DEF and
netlist equal those of the development layout r17-3 byte for byte, and sign-off gave
**SIGNOFF PASS** with the release bars and an empty pending list: 30 checks passed, among
them lock, equivalence with the synthesis, goals 11 of 11 (period, cell area, power at
most 181.6 mW, IR drop), bench 16 of 16, coverage 100% lines and branches, mutants 27 of
30 and 19 of 20, gate simulation 24 of 24, DRC, LVS, faults 18 of 18 and record 20 of 20;
frozen, antenna, rebuilt and levels had nothing to judge. Every own check passed on the
release layout. The sign-off results (in `doc/`) are release-10's.

| Target | Limit | Release 1.6, run release-9 (d7e9351) | Release 1.7, run release-10 (09bbf1e) |
|---|---|---|---|
| `clk` period, functional mode | at most 0.909 ns (goal) | 0.909 ns | 0.909 ns |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +24.7 ps, `wr_data[458]` into an ingress entry | +24.7 ps, `wr_data[269]` into an ingress entry |
| hold at FF, TT, SS | slack at least 0 | +10.4, +16.3, +21.3 ps | +10.4, +15.0, +16.8 ps |
| flow against sign-off: setup SS, hold FF, port input | within 1 ps (plan) | 0.1, 0.0 and 0.1 ps | 1.2, 0.04 and 1.2 ps (flow +23.5, +10.4, +23.5 ps): missed, see below |
| port registers around the mean arrival | 45.5 ps (sign-off), 30 ps (plan) | 15.6 ps; -14.6 to +15.5 ps at SS (own) | 20.4 ps; -20.4 to +19.5 ps at SS (own) |
| clock-tree pin slew at SS, own clock report | 75 ps | 67.9 ps | 63.5 ps |
| `clk` mean insertion SS, FF; OCV loss on the worst setup path | - | 441.3, 278.9 ps; 56.6 ps | 457.8, 287.4 ps; 58.5 ps |
| synchronizer stages apart (own floorplan check) | at most 10 um | 45.9 um (core reset, `pclk` side) | side by side |
| ingress, drain, epoch gap, lookup latency | 990, 480, 45, 7 | 996, 500, 42, 6 | 996, 500, 42, 6 |
| static IR drop | 2.5% | 2.34% VDD, 2.23% VSS (estimate) | 2.34% VDD, 2.24% VSS (estimate) |
| power on the workload at TT | at most 181.6 mW (goal) | 180.9 mW (estimate) | 180.5 mW (estimate) |
| standard cell area, spares included | at most 15,000 um2 (goal) | 14,661.9 um2 | 14,610.7 um2 |
| registers of each bank in its slice | at least 90% (own) | 100.0%, 100.0%, 99.8%, 99.7% | 99.9%, 99.9%, 99.8%, 99.9% |
| spares, reach of the unused spares | every register within 40 um | 1,886 in 82 clusters, 31.7 um worst | 1,564 in 68 clusters, 29.3 um worst |
| bench, coverage | every run, 90% | 16 of 16, 100% / 100% | 16 of 16, 100% / 100% |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | 27 of 30, 19 of 20 (four survivors) |
| gate simulation, faults | every run, every fault | 24 of 24, 17 of 17 | 24 of 24, 18 of 18 |
| scan chains, longest link | at most 450 flops each | 64, at most 351; 492 um | 64, at most 351; 507 um |
| outline, pins, pin order, abstract | those of release 1.5 | equal (own base check; the abstract byte for byte) | equal (own base check; the abstract byte for byte) |
| headroom at 833 ps | - | -51.1 ps, port inputs first | -52.9 ps, port inputs first |

The flow reads setup and the port input 1.2 ps below sign-off on the same path: its final
stage times SS and FF together and takes one port reference register for both, where
sign-off takes one a corner (record of the release 1.7 sign-off). The gap is on the safe
side. The tag compare of banks 0 and 2 and the return hop of bank 1 keep less slack than
in release 1.3 (record of the release 1.7 layout); every path of both classes keeps more
than 120 ps.

## Release 1.6

Release 1.6 folds release 1.5's patch into `rtl/` and `tb/` (the bench equals the locked
release 1.5 bench) and lays the design out again on a new floorplan (plan, section Bank
slices): the four bank slices tile the core, every macro is turned over with its pins
toward one of the two 21.91 um channels of its slice, neighbouring slices' macros meet back
to back, and each bank's cells are held to their slice during global placement. Every
stage that times routed wires reads OpenROAD's extraction, as sign-off does, and on the
release layout the flow's worst setup at SS, hold at FF and port input lie within 0.1 ps of
sign-off's. The slice was reviewed before the layout (design review, rows P1 to P12).
The records are `runs/release_1_6_function.rst`, `runs/release_1_6_layout.rst` and
`runs/release_1_6_signoff.rst`, and the release note is Sheathbill-PB release 1.6, in
`doc/`.

Release 1.6 is signed off by run release-9, `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of commit d7e9351 with an empty build folder (108 min on a shared machine). Its
final DEF and netlist equal those of the development layout r16-4 byte for byte, and
sign-off gave **SIGNOFF PASS** with the release bars and an empty pending list: 30 checks
passed, among them lock, equivalence with the synthesis, goals 11 of 11 (period, cell
area, power at most 181.6 mW, IR drop), bench 16 of 16, coverage 100% lines and branches,
mutants 26 of 30 and 19 of 20, gate simulation 24 of 24, DRC, LVS, faults 17 of 17 and
record 20 of 20; frozen, antenna, rebuilt and levels had nothing to judge. Every own check
passed on the release layout (own checks summary in the sign-off record). The sign-off
results (in `doc/`) are release-9's.

| Target | Limit | Release 1.5, run release-8 (fdd93ce) | Release 1.6, run release-9 (d7e9351) |
|---|---|---|---|
| `clk` period, functional mode | at most 0.909 ns (goal) | 0.909 ns | 0.909 ns |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +7.8 ps (shift +838.9 ps) | +24.7 ps (shift +846.6 ps), `wr_data[458]` into an ingress entry |
| hold at FF, TT, SS | slack at least 0 | +10.1, +16.0, +26.6 ps | +10.4, +16.3, +21.3 ps |
| flow against sign-off: setup SS, hold FF, port input | within 1 ps | 0.7 ps on the port input (ECO stage) | 0.1, 0.0 and 0.1 ps (flow +24.6, +10.3, +24.6 ps) |
| port registers around the mean arrival | 50 ps (sign-off), 30 ps (plan) | 18.0 ps; -15.8 to +11.4 ps at SS (own) | 15.6 ps; -14.6 to +15.5 ps at SS (own) |
| clock-tree pin slew at SS, own clock report | 75 ps | 70.1 ps (sign-off's parasitics) | 67.9 ps (sign-off's parasitics) |
| `clk` mean insertion SS, FF; OCV loss on the worst setup path | - | 473.9, 299.4 ps; 60.4 ps | 441.3, 278.9 ps; 56.6 ps |
| ingress, drain, epoch gap, lookup latency | 990, 480, 45, 7 | 996, 500, 42, 6 | 996, 500, 42, 6 |
| static IR drop | 2.5% | 2.42% VDD, 2.26% VSS (estimate) | 2.34% VDD, 2.23% VSS (estimate) |
| power on the workload at TT | at most 181.6 mW (goal) | 181.6 mW (estimate) | 180.9 mW (estimate) |
| standard cell area, spares included | at most 15,000 um2 (goal) | 14,817.5 um2 | 14,661.9 um2 |
| registers of each bank in its slice | at least 90% (own) | 35.8%, 53.0%, 41.5%, 29.4% (release 1.4's layout) | 100.0%, 100.0%, 99.8%, 99.7% |
| macro nets by bank | - | 91.6, 81.8, 75.4, 92.8 mm | 73.1, 67.7, 67.8, 81.5 mm |
| spares, reach of the unused spares | every register within 40 um | 1,541 (27 used), 46.4 um worst, 168 registers beyond | 1,886 in 82 clusters, 31.7 um worst |
| bench, coverage | every run, 90% | 16 of 16, 100% / 100% | 16 of 16, 100% / 100% |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 (release 1.5's five survivors) |
| gate simulation, faults | every run, every fault | 24 of 24, 16 of 16 | 24 of 24, 17 of 17 |
| scan chains, longest link | at most 450 flops each | 64, at most 352; 504 um | 64, at most 351; 492 um |
| outline, pins, pin order, abstract | those of release 1.5 | - | equal (own base check; the abstract byte for byte) |
| headroom at 833 ps | - | -63.5 ps (release 1.3) | -51.1 ps, port inputs first |

The tag compare of banks 0 and 2 and the return hop of bank 2 keep less slack than in
release 1.3 (the record of the release 1.6 layout names the paths and the cause); every
path of both classes keeps more than 135 ps.

## Release 1.5

Release 1.5 adds HOLD_ON_ERROR, bit 2 of CONTROL: while it and ACK_ERROR are both 1 the
drain takes no new line from the banks, the lines already taken are handed over, and
DRAIN_HELD, bit 16 of STATUS, tells firmware when every taken line is out (interface
specification, section Drain hold on acknowledgment error). It is a metal-only ECO on
the release 1.4 database: the change is mapped onto 27 of the 1,541 spare cells, the 56
nets whose pins change are routed again with every other wire held, and no cell is added,
removed, moved or resized. At fdd93ce the RTL and bench change is
`eco/hold_on_error.patch`, which make applies to a copy, so the release 1.4 sources
rebuild release 1.4 exactly. Head has the change folded into `rtl/` and `tb/`. The plan
(section Release 1.5 ECO) gives the spare choices, the insertion point and the scan
links; the integration notes give the two bits and the changed masks; the records are
`runs/release_1_5_eco.rst` and `runs/release_1_5_signoff.rst`; the release note is
Sheathbill-PB release 1.5, in `doc/`.

Release 1.5 is signed off by run release-8, `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of commit fdd93ce with an empty build folder (89 min). The rebuilt release
1.4 final DEF and netlist equalled release-7's byte for byte, so the base was not signed
off again, and the ECO configuration gave **SIGNOFF PASS** with the release bars and an
empty pending list: 31 checks passed, among them lock, frozen (ports, pins, pin order,
outline, base layers, clock tree and the wires of V5 to Pad unchanged), equivalence with
the patched synthesis, goals 16 of 16, bench 16 of 16, coverage 100% lines and
branches, mutants 26 of 30 and 19 of 20, gate simulation 24 of 24, DRC, LVS, faults 16
of 16 and record 20 of 20; antenna, rebuilt and levels had nothing to judge. Every own
check passed on the ECO layout, the GDS layer comparison with release 1.4's among them.
Its sign-off results are kept as Sheathbill-PB release 1.5 sign-off results, and release
1.4's as Sheathbill-PB release 1.4 sign-off results (in `doc/`).

![The change](doc/images/eco_change.png)

The change on the release 1.4 die (layout of release-8, drawn by `flow/picture_eco.py`):
the used spares by group, the APB side in the north-west and the drain side above bank
1's slice, with the two repeaters between them, the changed nets' wires by layer, and
the old cells they join. `doc/images/eco_drain.png` enlarges the drain side.

| Target | Limit | Release 1.4, run release-7 (be3b11c) | Release 1.5, run release-8 (fdd93ce) |
|---|---|---|---|
| `clk` period, functional mode | at most 0.909 ns (goal) | 0.909 ns | 0.909 ns |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +8.3 ps (shift +838.8 ps) | +7.8 ps (shift +838.9 ps), the same path, its port delay counted from another reference register |
| hold at FF, TT, SS | slack at least 0 | +10.1, +16.0, +26.6 ps | +10.1, +16.0, +26.6 ps |
| port registers around the mean arrival | 50 ps (sign-off), 30 ps (plan) | 18.0 ps | 18.0 ps; -15.8 to +11.4 ps at SS (own) |
| clock-tree pin slew at SS, own clock report | 75 ps | 64.9 ps (flow parasitics) | 70.1 ps (sign-off's parasitics, the same tree) |
| ingress, drain, epoch gap, lookup latency | 990, 480, 45, 7 | 996, 500, 42, 6 | 996, 500, 42, 6 |
| static IR drop | 2.5% | 2.42% VDD, 2.26% VSS (estimate) | 2.42% VDD, 2.26% VSS (estimate) |
| power on the workload at TT | at most 185 mW (goal) | 181.6 mW (estimate) | 181.6 mW (estimate) |
| standard cell area, spares included | at most 15,000 um2 (goal) | 14,817.5 um2 | 14,817.5 um2 |
| cells added, removed, moved, resized | 0 (goals) | - | 0, 0, 0, 0 |
| nets rerouted | at most 56, the changed nets (goal) | - | 56 |
| spares used | nearest of each kind | - | 27 (9 INV, 6 NAND2, 5 NOR2, 3 AOI22, 2 BUF, 2 flops) from clusters 6, 8, 26, 30, 53, 60 |
| changed layers (GDS against release 1.4) | no base layer | - | M1, V1, M2, V2, M3, V3, M4, V4, M5; base layers and V5 to M9 unchanged |
| spare reach of the unused spares | listed | 31.2 um worst | 46.4 um worst, 168 registers beyond 40 um |
| bench, coverage | every run, 90% | 16 of 16, 100% / 100% | 16 of 16, 100% / 100% |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 (no survivor in the new logic) |
| gate simulation, faults | every run, every fault | 24 of 24, 13 of 13 | 24 of 24, 16 of 16 |
| scan chains | at most 450 flops each | 64, at most 351 | 64, at most 352; both new flops in chains |
| outline, pins, pin order, macros, power grid | those of release 1.4 | unchanged from release 1.3 | unchanged (frozen, own base check) |

## Release 1.4

Release 1.4 lays out the netlist of release 1.3 again, byte for byte the same synthesis
result, at the same 909 ps period, outline, pins, pin order, macro places and power grid,
and adds 67 clusters of spare cells for later metal-only fixes: 1,541 cells of 194.4 um2,
1.5% of the placed cells, inside the 15,000 um2 goal. Each cluster holds inverters, NAND2,
NOR2, AND-OR and OR-AND gates, an XOR, a buffer, two scan flops and a tie cell of each
level, in the shares of the cell kinds of the control logic, and every register has a
spare of each kind within 40 um (31.2 um at worst). Inputs are tied through the tie cells,
outputs are open, and the spare flops are clocked by a free tree leaf and sit in no scan
chain. The plan's Floorplan section (Spare cells) derives the mix, count, reach and ties,
and the integration notes say how a fix uses them. The write registers of each bank are
held beside their macros in global placement, which brings the bank logic back into its
slice: the macro nets fell from 402.5 to 341.6 mm (record `runs/release_1_4_layout.rst`).
The member-gate assertions of `pb_bank_state` are checked from the release of reset on, so
every bench run now passes in the four-state simulator too; the netlist is unchanged.

Release 1.4 is signed off by run release-7, `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of commit be3b11c with an empty build folder (2 h 28 min): **SIGNOFF PASS**
with the release bars, 30 checks passed, among them lock, the goals (11 of 11), bench
16 of 16 at 909 ps, coverage (100% lines, 100% branches), mutants (27 of 30, 19 of 20 in control logic), gate
simulation 24 of 24, faults 13 of 13 (each own check fails on its planted input, the spare
and base checks among them, and the bench on two planted RTL faults) and record 20 of 20, with an
empty pending list; frozen, antenna, rebuilt, levels had nothing to judge. Every own check passed on the final
layout. Its record comes from run record-1 on the same layout, since the cell area and the
wire moved by more than 2%. The final DEF and netlist of release-7 equal those of run
r14-5 byte for byte. The record of the runs (`runs/release_1_4_signoff.rst`) and the
sign-off results (in `doc/`, from run release-7) give every check, and the release note is
Sheathbill-PB release 1.4, in `doc/`.

| Target (the specification, and the goals of releases 1.3 and 1.4) | Limit | Release 1.3, run release-6 (72b1d50) | Release 1.4, run release-7 (be3b11c) |
|---|---|---|---|
| `clk` period, functional mode | at most 0.909 ns (goal) | 0.909 ns | 0.909 ns |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +8.8 ps at SS (shift +842.5 ps), both modes, every corner | +8.3 ps at SS (shift +838.8 ps), both modes, every corner |
| hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +6.4 ps FF, +12.6 ps TT, +22.4 ps SS | +10.1 ps FF, +16.0 ps TT, +26.6 ps SS |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met, with 75 ps at every clock-tree pin in the SDC | met, with 75 ps at every clock-tree pin in the SDC |
| clock-tree pin slew, own clock report, every corner and mode | 75 ps (the constraints) | 63.8 ps at SS, 56.8 ps at TT, 54.7 ps at FF | 64.9 ps at SS, 58.0 ps at TT, 57.7 ps at FF |
| port registers around the mean arrival | 50 ps (sign-off), 30 ps (plan) | 13.3 ps; -12.1 to +16.7 ps at SS (own) | 18.0 ps; -16.7 to +9.5 ps at SS (own) |
| ingress throughput | at least 990 writes per 1,000 cycles | 996 | 996 |
| drain throughput | at least 480 lines per 1,000 cycles | 500 | 500 |
| epoch gap | at most 45 cycles | 42 | 42 |
| lookup latency, every bank | at most 7 cycles | 6 on the RTL, 6 on the routed netlist | 6 on the RTL, 6 on the routed netlist |
| static IR drop | 2.5% per rail (limit and goal) | 2.43% VDD, 2.27% VSS (estimate) | 2.42% VDD, 2.26% VSS (estimate) |
| power on the workload at TT | at most 185 mW (goal) | 180.3 mW (estimate) | 181.6 mW (estimate) |
| standard cell area, spares included | at most 15,000 um2 (goal) | 14,372.7 um2 | 14,817.5 um2 |
| spare cells | 1 to 2% of the cells, every register within 40 um of each kind | none | 67 clusters, 1,541 cells (1.5%), 194.4 um2, worst reach 31.2 um |
| SLVT share | at most 25% of cells | 6.07% | 7.84% |
| hold buffers (make cell-kinds) | recorded | 5,120 | 6,307 |
| bench, every run | passes | 16 of 16, 909 ps applied | 16 of 16, 909 ps applied |
| bench in the four-state simulator (`make bench-sim-all`) | every run of the design passes | exits 1 in every run (256 assertions at time 0) | 12 of 12 pass at 909 ps; a planted X after reset fails the assertions |
| coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| gate simulation | every run on both netlists | 24 of 24 | 24 of 24 |
| DRC, LVS, equivalence, RTL proof, crossings | clean | pass | pass |
| cells | estimate 50,000; ceiling 100,000 synthesized | 79,311 synthesized, 99,095 placed | 79,311 synthesized (the same netlist), 104,184 placed |
| scan chains | at most 450 flops each | 64 chains of at most 351, all shifted | 64 chains of at most 351, all shifted; spare flops in none |
| outline, pins, pin order, macros, power grid | those of release 1.3 | frozen at release 1.2 | unchanged (own base check) |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7, clock on M6 and M7 | M2 to M7, clock on M6 and M7 |

The spare and base figures come from the own checks (`make own-spare-reach`,
`make own-base`). Figures that rest on the typical-only SRAM views are estimates.

## Release 1.3

Release 1.3 is the DDR5-4400 grade of the block: `clk` runs at 909 ps in the functional
mode, with the RTL, outline, pins and pin order of release 1.2. The port delays stay in
ps, so the time inside the block shrinks by 91 ps on every `clk` port. Synthesis and every
repair stage at the new period closed each path class that failed on the release 1.2
layout, without placement bounds, forced SLVT cones or RTL changes, and the scan chains
now go out and back through neighbouring clock subtrees from their end registers
(release note Sheathbill-PB release 1.3, in `doc/`; records
`runs/release_1_3_baseline.rst`, `runs/release_1_3_layout.rst` and
`runs/bench_apb_909.rst`).

Release 1.3 is signed off by run release-6, `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of commit 72b1d50 with an empty build folder (1 h 58 min): **SIGNOFF PASS**
with the release bars, 30 checks passed, among them lock, the goals (period, cell area,
power, IR drop, die area and aspect, and the bench figures, 11 of 11), bench 16 of 16 at
909 ps, coverage, mutants (27 of 30, 19 of 20 in control logic), gate simulation 24 of
24, faults 10 of 10 (each own check fails on its planted input, and the bench on two
planted RTL faults) and record 20 of 20, with an empty pending list; frozen, antenna,
rebuilt and levels had nothing to judge. Every own check passed on the final layout.
Commit 72b1d50 has the design files of commit 142a879 and the bench's APB edge rule: the
interface specification now gives the `clk` edge at which an APB access acts, counted
from its request edge (section APB accesses), and the bench takes that edge for every
timed write from the clock edges seen during the write and applies 909 ps exactly
(`runs/apb_edge_rule.rst`). The first runs of release 1.3, release-5 (SIGNOFF OPEN) and
release-5-bars (SIGNOFF FAIL), stopped on the bench's earlier single count of edges,
which holds only when a `pclk` period holds a whole number of `clk` periods
(`runs/bench_apb_909.rst`). The record of the runs (`runs/release_1_3_signoff.rst`) gives
the steps, and its sign-off results are kept as Sheathbill-PB release 1.3 sign-off
results, in `doc/`. The layout of release-6 equals that of release-5 byte for byte, so
the release 1.3 figures in the table above are both runs'; those of release 1.2 are in
its release note.

The headroom for the DDR5-4800 grade (833 ps) is in the plan's Timing section: timed at
833 ps with no new layout, the final layout misses by 63.5 ps, first in the port inputs
and the lookup port compare, while the tag compare keeps +37.4 ps.

## Release 1.2

Release 1.2 (design files of commit 9541d41, notes up to 274c85b) has the function of
release 1.1 at 1.0 GHz and recovers area and power inside the same outline, pins and pin
order. Run release-4, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of 9541d41
with an empty build folder, gave **SIGNOFF PASS** with the release bars (29 checks, the
area and power goals, faults 8 of 8, record 20 of 20, an empty pending list), and every own
check passed. Its figures stand in the table above, and its release note is
Sheathbill-PB release 1.2, in `doc/`.

## Release 1.1

Release 1.1 (commit 88aa55b, design files of commit a36f848) is release 1.0 with
ACK_ERROR in bit 1 of CONTROL, made as a functional ECO on the routed release 1.0
database. Run release-3, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of a36f848
with an empty build folder, gave **SIGNOFF PASS** for the ECO configuration (29 checks),
every own check passed, and the run with the release bars passed too (31 checks, faults 8
of 8). Its figures are in its release note, Sheathbill-PB release 1.1, in `doc/`.

## Release 1.0

Release 1.0 (commit 9849281, design files of commit 2fecf65) stays signed off by run
release-2, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 2fecf65 with an
empty build folder: **SIGNOFF PASS** for `sheathbill_pb` with 28 checks passed, every own
check passed, and the run with the release bars (30 checks, faults 8 of 8) passed too
(`runs/release_signoff.rst`, release note Sheathbill-PB release 1.0 in `doc/`).

## Rebuilding a release

Each release is rebuilt from its own commit, in a fresh clone with an empty build folder.
Head has changed the sources of every earlier release, so none of them can be rebuilt
there. Head's `make signoff` rebuilds and signs off release 1.7.

| Release | Commit | Command |
|---|---|---|
| 1.0 | 2fecf65 (design files), 9849281 (notes) | `make signoff` at 2fecf65, or `make signoff-release-1.0` at 88aa55b |
| 1.1 | a36f848 (design files), 88aa55b (notes) | `make signoff` at a36f848 or 88aa55b |
| 1.2 | 9541d41 (design files), 274c85b (notes) | `make signoff SIGNOFF_FLAGS=--release` at 9541d41 or 274c85b |
| 1.3 | 142a879 (design files), 72b1d50 (design files and bench, run release-6), 5a425ea (notes) | `make signoff SIGNOFF_FLAGS=--release` at 72b1d50 or 5a425ea |
| 1.4 | be3b11c (design files, run release-7), 2aa3229 (notes) | `make signoff SIGNOFF_FLAGS=--release` at be3b11c or 2aa3229, as run release-7 did, or `make signoff-base SIGNOFF_FLAGS=--release` at fdd93ce |
| 1.5 | fdd93ce (design files, run release-8), 330be2e (notes) | `make signoff SIGNOFF_FLAGS=--release` at fdd93ce, as run release-8 did (`SIGNOFF_FLAGS=--record` renews the record in a run of its own) |
| 1.6 | d7e9351 (design files, run release-9), 8e74756 (notes) | `make signoff SIGNOFF_FLAGS=--release` at d7e9351 or 8e74756, as run release-9 did |
| 1.7 | 09bbf1e (design files, run release-10), later commits (notes) | `make signoff SIGNOFF_FLAGS=--release` at 09bbf1e or head, as run release-10 did (`SIGNOFF_FLAGS=--record` renews the record in a run of its own) |

Release 1.5's change files (its RTL and bench patch, spare map, base sums, ECO sign-off
configuration and planted faults) stay in `eco/release_1_5/`, outside the build and CI.
They run at fdd93ce, where they sit at the paths that the folder's note lists. The
metal-only ECO stage (`eco.mk`, `flow/eco_*`) runs only when `ECO_NAME` and `ECO_BASE`
name a change; the integration notes say how a fix on the release 1.7 base would use it.

## What is closed and what is open

Closed: release 1.7 is signed off at 909 ps by run release-10 (SIGNOFF PASS with the
release bars and an empty pending list, commit 09bbf1e). Every own check passed on the
release layout: floorplan (every bank 99.8% or more of its registers in its slice, every
macro pin on a track, the two stages of each synchronizer within 10 um), base layout
(outline, row grid, pins, abstract pins and pin order of release 1.5, macros of the
release 1.6 floorplan), reset X, SLVT share, scan shift through all 64 chains, the clock
report in both modes at SS, TT and FF (63.5 ps at worst), utilization, the routed lookup
latency and the spare reach. The locked bench's idle-close cases fail on the release 1.6
RTL and on a compare-only mend and pass on release 1.7's; the APB sweeps, their planted
faults, the mutant proofs and the four-state bench and its planted fault pass on the new
RTL (`runs/release_1_7_function.rst`), as do the proofs and the protocol models, and the
flow's spare guards catch 7 of 7 bad edits on the release 1.7 stages. Release 1.6 stays
signed off by run release-9, release 1.5 by run release-8 and release 1.4 by run
release-7.

Open, not sign-off items: the flow's final stage reads setup and the port input 1.2 ps
below sign-off, over the plan's 1 ps, because it times SS and FF in one session against
one port reference register; the tag compare of banks 0 and 2 and the return hop of bank
1 keep less slack than release 1.3's (by 27.8, 68.5 and 2.3 ps; every path of both
classes keeps more than 120 ps); the tree builder gave slice 2 a branch of 143 buffers on
the first release 1.7 layout against 72 on the release layout, for reasons inside the
builder that were not traced; the spare reach is measured in a straight line, across
macros, which an M2 to M5 fix cannot cross (review row P10), and the cluster search does
not keep centres off the macros (no cluster is spread on this layout); DRAIN_HELD stays 0
while a line read ahead waits for a tail that cannot retire, which the protocol model
shows and no bench run reaches, and every CONTROL write sets bit 2 (review rows H2 and
H10); the four mutant survivors listed in the release 1.7 function and sign-off records;
the APB edge rule, which the bench checks only through ACK_ERRORS and ACK_ERROR and only as
simulation gives it; the drain's guard against issuing while a write of its epoch is in a
bank pipeline, which no bench run reaches; the SRAM views, which are typical-only, so
timing through the macros, power, IR drop and the timing models are estimates; the scan
wire after routing, not measured net by net. `runs/signoff.csv` still holds the figures of
release 1.5's ECO configuration, which head no longer signs off.

The closure of release 1.0 from the baseline run on the freeze layout is recorded in
`runs/`: the baseline sign-off (`runs/baseline_signoff.rst`), the port register feeds
(`runs/port_register_feeds.rst`), the own checks' planted faults
(`runs/own_check_faults.rst`), the views' read-back (`runs/views_readback.rst`) and the
runs table (`runs/runs.rst`). The ECO stage's guards were seen to fail on bad inputs
(`runs/eco_guards.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `sheathbill_pb.sv` is the top |
| `tb/` | testbench, reference model, scoreboard and the macro and cell simulation models |
| `constraints/` | SDC for the functional and scan shift modes, and the views' constraints |
| `flow/` | layout stages as OpenROAD Tcl scripts, one per stage, the bank slices (`slices.csv`) and the metal-only ECO stage |
| `eco/` | release 1.5's change files, kept outside the build and CI; they run at fdd93ce |
| `tools/` | synthesis script and the make includes of the team's tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations (the layout and the mutant proofs), the locked limits and the pending list |
| `checks/` | the project's own checks: floorplan, slice, synchronizer and scan targets, base layout against release 1.5 and the release 1.6 macro places, reset X, SLVT share, scan shift, clock report, utilization, routed lookup latency, spare reach, GDS layers against a release, pin order and view read-back |
| `tests/cases/` | bad inputs that each own check must fail on, planted by sign-off at a release, and the flow's spare guard cases |
| `tests/faults/` | planted RTL faults that the bench's APB test and the four-state member-gate assertions must fail on (patches, not design changes) |
| `model/` | Murphi models of the epoch protocol and the bank pipeline |
| `proofs/` | SymbiYosys proofs of logic removed as having no effect at the ports, and of the membership row gates |
| `doc/` | design plan, interface specification, design review record, integration notes, sign-off results, release note |
| `runs/` | table and records of the layout and sign-off runs, and `signoff.csv` |

## Building and testing

The tools needed are the sign-off command `signoff`, the team's synthesis,
place-and-route, simulation and equivalence tools (listed with their versions and steps
in `tools/README.rst`), OpenROAD, Verilator, Yosys, SymbiYosys and KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to `build/`.

The test command, which CI runs through `.ci/run`, is:

    make -j3 ci

It runs the sign-off function checks (lock, design, bench, coverage, mutants) and the
bench's APB test over four `clk` periods (`make apb-runs` with two seeds) beside
synthesis, the layout through the spare stage and scan stitching with
`checks/floorplan_check.tcl` and the spare reach check, the proof
of the stitched netlist against the RTL, and the early sign-off of the stitched design.
`make signoff` rebuilds every result from the RTL (synthesis, layout through the closing
ECO stage, GDS, views and the pin-order file), runs the whole sign-off and then the
project's own checks on the final layout; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars (the command
takes the two only in separate runs). The functional
ECO stage (`eco.mk`) is kept for the next metal-only change to a released layout. It
runs only when `ECO_NAME` names a patch and a spare map in `eco/` and `ECO_BASE` the sums
of the base layout (integration notes, section Metal-only fixes on the release 1.7 base);
no change is open at head. Other targets: `make synth`,
`make place`, `make final`, `make gds`, `make retime` (a routed layout timed at another
`clk` period, by path class), `make views` (GDS, abstract, SS/TT/FF timing
models, netlist, SPEF, mode constraints and floorplan DEF, checked against the pin-order
file and read back into a small top), `make cell-kinds` (placed cells by kind),
`make bank-report` (each bank's registers against its macros, macro nets and slack),
`make endpoint-slack` (the slack distribution of a final layout), `make spare-table` (the
spare clusters for the integration notes), `make spare-guards` (planted bad edits of the
spares, which the flow's guards must fail), `make bench-sim-all` and `make bench-sim-fault`
(the bench in the four-state simulator), `make mutants-proof`, `make pictures`,
`make proofs` for the proofs in `proofs/` (about fifteen minutes, outside CI), and
`make model` for the Murphi models, which runs outside CI and needs Debian's rumur.
