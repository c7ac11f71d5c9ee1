# Sheathbill-PB

Sheathbill-PB is the epoch-ordered persist buffer of one DDR5 channel in a CXL
persistent-memory expander. Host writes are coalesced per line and per epoch in four
banks of SRAM, and each epoch is handed to the DDR5 controller's write port only after
every line of the epoch before it has been acknowledged by the media. A lookup port
returns the newest buffered bytes of a line so that the controller can merge reads, and
APB holds configuration, status and counters. The block is one flat level,
`sheathbill_pb`, in ASAP7, with 24 SRAM macros placed among the standard cells, on a
447.12 x 223.56 um die. Release 1.3 runs the core at 1.1 GHz (909 ps) for the DDR5-4400
grade; release 1.2 is the 1.0 GHz part.

![Cells by unit](doc/images/placed.png)

The release 1.3 layout of run r13-2 (rebuilt byte for byte by runs release-5 and release-6), cells coloured by unit: four bank slices west to east,
each with its four data macros in two pairs and its tag and mask macros along the south
edge, the ingress, lookup and drain logic in the north strip below their pins (the bands
along the edges), and the clock trunk in black along the strip. Most gates carry no unit
name after synthesis and are grey.

![Routed window](doc/images/routed.png)

A 24 by 16 um window of the routed north strip, M2 to M7. The congestion map of the same
run is `doc/images/congestion.png`. The pictures are drawn by `flow/picture_units.py`,
`flow/picture_routed.py` and the report stage (`make pictures`).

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
the steps, and the sign-off results (in `doc/`, from run release-6) give every check;
those of release 1.2 are kept as Sheathbill-PB release 1.2 sign-off results. The layout
of release-6 equals that of release-5 byte for byte, so the layout figures below are
both runs'. Figures that rest on the typical-only SRAM views are estimates.

| Target (the specification, and the goals of release 1.3) | Limit | Release 1.2, run release-4 (1.0 ns) | Release 1.3, run release-6 (909 ps) |
|---|---|---|---|
| `clk` period, functional mode | at most 0.909 ns (goal) | 1.0 ns | 0.909 ns |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +29.7 ps at SS (shift +842.7 ps) | +8.8 ps at SS (shift +842.5 ps), both modes, every corner |
| hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +8.3 ps FF, +14.4 ps TT, +16.3 ps SS | +6.4 ps FF, +12.6 ps TT, +22.4 ps SS |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met, with 75 ps at every clock-tree pin in the SDC | met, with 75 ps at every clock-tree pin in the SDC |
| clock-tree pin slew, own clock report, every corner and mode | 75 ps (the constraints) | 67.6 ps at SS, 62.7 ps at TT, 63.9 ps at FF | 63.8 ps at SS, 56.8 ps at TT, 54.7 ps at FF |
| port registers around the mean arrival | 50 ps (sign-off), 30 ps (plan) | 26.8 ps; -20.4 to +26.7 ps at SS (own) | 13.3 ps; -12.1 to +16.7 ps at SS (own) |
| ingress throughput | at least 990 writes per 1,000 cycles | 996 | 996 |
| drain throughput | at least 480 lines per 1,000 cycles | 500 | 500 |
| epoch gap | at most 45 cycles | 42 | 42 |
| lookup latency, every bank | at most 7 cycles | 6 on the RTL and the routed netlist | 6 on the RTL, 6 on the routed netlist |
| static IR drop | 2.5% per rail (limit and goal) | 2.31% VDD, 2.16% VSS (estimate) | 2.43% VDD, 2.27% VSS (estimate) |
| power on the workload at TT | at most 185 mW (release 1.3 goal) | 172.3 mW (estimate; goal then 177.5 mW) | 180.3 mW (estimate) |
| standard cell area | at most 15,000 um2 (goal) | 14,576.2 um2 | 14,372.7 um2 |
| SLVT share | at most 25% of cells | 2.02% | 6.07% |
| hold buffers (make cell-kinds) | recorded | 8,723 | 5,120 |
| bench, every run | passes | 16 of 16 | 16 of 16, 909 ps applied |
| coverage | 90% lines and branches | 99.7% lines, 99.4% branches | 100% lines, 100% branches |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 |
| gate simulation | every run on both netlists | pass | 24 of 24 |
| DRC, LVS, equivalence, RTL proof, crossings | clean | pass | pass |
| cells | estimate 50,000; ceiling 100,000 | 76,282 synthesized, 100,331 placed | 79,311 synthesized, 99,095 placed |
| scan chains | at most 450 flops each | 64 chains of at most 351, all shifted | 64 chains of at most 351, all shifted |
| scan wire, pin to pin, same tree | recorded | 109.4 mm with the release 1.2 order | 98.6 mm |
| outline | 2:1, set at freeze from 50% utilization | 447.12 x 223.56 um (frozen), 47.9% | 447.12 x 223.56 um (frozen), 47.7% |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7, clock on M6 and M7 | M2 to M7, clock on M6 and M7 |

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
Release 1.3 is built by the head of the repository; releases 1.0 to 1.2 only from their
own commits, since head has changed their sources (release 1.2 runs at 1.0 ns there).

| Release | Commit | Command |
|---|---|---|
| 1.0 | 2fecf65 (design files), 9849281 (notes) | `make signoff` at 2fecf65, or `make signoff-release-1.0` at 88aa55b |
| 1.1 | a36f848 (design files), 88aa55b (notes) | `make signoff` at a36f848 or 88aa55b |
| 1.2 | 9541d41 (design files), 274c85b (notes) | `make signoff SIGNOFF_FLAGS=--release` at 9541d41 or 274c85b |
| 1.3 | 142a879 (design files), 72b1d50 (design files and bench, run release-6), later commits (notes) | `make signoff SIGNOFF_FLAGS=--release` at 72b1d50 or head, as run release-6 did (`SIGNOFF_FLAGS=--record` renews the record in a run of its own) |

## What is closed and what is open

Closed: release 1.3 is signed off at 909 ps by run release-6 (SIGNOFF PASS with the
release bars and an empty pending list), and every own check passed on its final layout
(floorplan and scan targets, reset X, SLVT share, scan shift through all 64 chains, the
clock report with its 75 ps slew limit in both modes at SS, TT and FF, utilization and
the routed lookup latency). The bench's APB test passes over four `clk` periods (1.0 ns,
909 ps, 833 ps and 937 ps) and eight seeds each, and fails in every run on each of two
planted RTL faults (`make apb-runs`, `make apb-faults`). `make mutants-proof` ran at 909
ps (27 of 30, 18 of 20, before the first-access writes). The hand-off views at 909 ps read
back with no arc from `rst_n` or `presetn` to an output. `make model` passes its three
models and finds the counterexample of each of its five broken copies.

Open, not sign-off items: the four mutant survivors listed in `tb/README.rst`; the
four-state simulator's runs of the bench, which print BENCH PASS but exit with status 1
because 256 member-gate assertions of `pb_bank_state` fail at time 0 on X operands (an
RTL matter left to a later release, `tools/README.rst`); the APB edge rule, which the
bench checks only through ACK_ERRORS and ACK_ERROR and only as simulation gives it;
the drain's guard against issuing while a write of its epoch is in a bank pipeline, which
no bench run reaches (the epoch model shows it is needed); the SRAM views, which are
typical-only, so timing through the macros, power, IR drop and the timing models are
estimates; the longest scan links, which the new order does not shorten (504 um), and
the scan wire after routing, which was not measured net by net; the thin setup and hold
margins at 909 ps (+8.8 ps and +6.4 ps), which leave the port inputs and the lookup port
compare as the first paths of a faster grade; and the ECO stage's change detection, which
rests on simulation signatures outside the fan-out of new registers, with sign-off's
equivalence check behind it (`runs/eco_ack_error.rst`).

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
| `flow/` | layout stages as OpenROAD Tcl scripts, one per stage, and the functional ECO stage |
| `tools/` | synthesis script and the make includes of the team's tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `checks/` | the project's own checks: floorplan and scan targets, reset X, SLVT share, scan shift, clock report, utilization, routed lookup latency, pin order and view read-back |
| `tests/cases/` | bad inputs that each own check must fail on, planted by sign-off at a release |
| `tests/faults/` | planted RTL faults that the bench's APB test must fail on (patches, not design changes) |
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
synthesis, the layout through scan stitching with `checks/floorplan_check.tcl`, the proof
of the stitched netlist against the RTL, and the early sign-off of the stitched design.
`make signoff` rebuilds every result from the RTL (synthesis, layout through the closing
ECO stage, GDS, views and the pin-order file), runs the whole sign-off and then the
project's own checks on the final layout; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars (the command
takes the two only in separate runs). The functional
ECO stage (`eco.mk`) is kept for the next change to a released layout and runs only when
`ECO_NAME` names a patch in `eco/`. Other targets: `make synth`,
`make place`, `make final`, `make gds`, `make retime` (a routed layout timed at another
`clk` period, by path class), `make views` (GDS, abstract, SS/TT/FF timing
models, netlist, SPEF, mode constraints and floorplan DEF, checked against the pin-order
file and read back into a small top), `make cell-kinds` (placed cells by kind),
`make mutants-proof`, `make pictures`, `make proofs` for the proofs in `proofs/` (about five minutes, outside
CI), and `make model` for the Murphi models, which runs outside CI and needs Debian's
rumur.
