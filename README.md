# Sheathbill-PB

Sheathbill-PB is the epoch-ordered persist buffer of one DDR5 channel in a CXL
persistent-memory expander. Host writes are coalesced per line and per epoch in four
banks of SRAM, and each epoch is handed to the DDR5 controller's write port only after
every line of the epoch before it has been acknowledged by the media. A lookup port
returns the newest buffered bytes of a line so that the controller can merge reads, and
APB holds configuration, status and counters. The block is one flat level,
`sheathbill_pb`, in ASAP7 at 1.0 GHz, with 24 SRAM macros placed among the standard
cells, on a 447.12 x 223.56 um die.

![Routed layout](doc/images/routed.png)

The routed layout of release 1.2 from run release-4: four bank slices west to east, each
with its four data macros in two pairs and its tag and mask macros along the south edge,
the port logic in the north strip below its pins. The placement picture and the
congestion map of the same run are `doc/images/placed.png` and
`doc/images/congestion.png`, drawn by `flow/picture.tcl` and the report stage.

## Release 1.2

Release 1.2 has the function of release 1.1, with its change folded into the RTL and the
testbench, and recovers area and power inside the same outline, pins and pin order. Each
row of 16 membership bits of an epoch slot is now clocked through a gate of its own, the
scan chains are ordered along the clock tree once it is built, every clock-tree pin is
held to 75 ps, and hold is repaired on global routes and at the closing ECO on extracted
wires (release note Sheathbill-PB release 1.2, in `doc/`; records
`runs/hold_cause_release_1_1.rst` and `runs/release_1_2_layout.rst`).

Run release-4, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 9541d41
with an empty build folder (2 h 2 min), rebuilt every result from the RTL and gave
**SIGNOFF PASS** with the release bars: 29 checks passed, among them the area and power
goals, faults 8 of 8 (each own check failed on its planted input) and record 20 of 20,
with an empty pending list; lock, frozen, antenna, rebuilt and levels had nothing to judge
(no locked copy stood beside the clone; CI compares the lock). Every own check passed on
the final layout. Release 1.2 is signed off at that commit; later commits change only
notes, proofs, pictures and the results generator. The record of the run
(`runs/release_1_2_signoff.rst`) gives the steps before it, and the sign-off results (in `doc/`) give every check. Figures that
rest on the typical-only SRAM views are estimates.

| Target (the specification) | Limit | Release 1.1, run release-3 | Release 1.2, run release-4 |
|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack at least 0 | +48.8 ps at SS (shift +841.4 ps) | +29.7 ps at SS (shift +842.7 ps), both modes, every corner |
| hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +8.9 ps FF, +15.9 ps TT, +25.4 ps SS | +8.3 ps FF, +14.4 ps TT, +16.3 ps SS |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met | met, with 75 ps at every clock-tree pin in the SDC |
| clock-tree pin slew, own clock report, every corner and mode | 75 ps (the constraints, from release 1.2) | 129.3 ps at SS (no limit in the SDC) | 67.6 ps at SS, 62.7 ps at TT, 63.9 ps at FF |
| port registers around the mean arrival | 50 ps (sign-off), 30 ps (plan) | 27.5 ps; -18.4 to +27.9 ps at SS (own) | 26.8 ps; -20.4 to +26.7 ps at SS (own) |
| register clock-pin slew | 60 ps at TT | 37.3 ps | 37.8 ps |
| ingress throughput | at least 990 writes per 1,000 cycles | 996 | 996 |
| drain throughput | at least 480 lines per 1,000 cycles | 500 | 500 |
| epoch gap | at most 45 cycles | 42 | 42 |
| lookup latency, every bank | at most 7 cycles | 6 on the RTL and the routed netlist | 6 on the RTL and the routed netlist |
| static IR drop | 2.5% per rail | 2.37% VDD, 2.20% VSS (estimate) | 2.31% VDD, 2.16% VSS (estimate) |
| power on the workload at TT | at most 177.5 mW (release 1.2 goal) | 179.8 mW (estimate) | 172.3 mW (estimate) |
| standard cell area | at most 15,000 um2 (release 1.2 goal) | 16,632.9 um2 | 14,576.2 um2 |
| hold buffers (make cell-kinds) | recorded | 34,457 (release 1.0 layout) | 8,723 |
| DRC, LVS, equivalence, RTL proof, gate simulation, crossings | clean | pass | pass |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| coverage | 90% lines and branches | 99.7% lines, 99.4% branches | 99.7% lines, 99.4% branches |
| cells | estimate 50,000; ceiling 100,000 | 75,644 synthesized, 125,497 placed | 76,282 synthesized, 100,331 placed |
| SLVT share | at most 25% of cells | 3.6% | 2.02% |
| scan chains | at most 450 flops each | 64 chains of at most 351, all shifted | 64 chains of at most 351, all shifted |
| outline | 2:1, set at freeze from 50% utilization | 447.12 x 223.56 um, 50.0% | 447.12 x 223.56 um (frozen), 47.9% |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7, clock on M6 and M7 | M2 to M7, clock on M6 and M7 |

## Release 1.1

Release 1.1 (commit 88aa55b, design files of commit a36f848) is release 1.0 with
ACK_ERROR in bit 1 of CONTROL, made as a functional ECO on the routed release 1.0
database. Run release-3, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of a36f848
with an empty build folder, gave **SIGNOFF PASS** for the ECO configuration (29 checks),
every own check passed, and the run with the release bars passed too (31 checks, faults 8
of 8). Its figures stand in the table above and its release note is Sheathbill-PB release
1.1, in `doc/`.

## Release 1.0

Release 1.0 (commit 9849281, design files of commit 2fecf65) stays signed off by run
release-2, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 2fecf65 with an
empty build folder: **SIGNOFF PASS** for `sheathbill_pb` with 28 checks passed, every own
check passed, and the run with the release bars (30 checks, faults 8 of 8) passed too
(`runs/release_signoff.rst`, release note Sheathbill-PB release 1.0 in `doc/`).

## Rebuilding a release

Each release is rebuilt from its own commit, in a fresh clone with an empty build folder.
Release 1.2 is built by the head of the repository; releases 1.0 and 1.1 only from their
own commits, since head has changed their sources.

| Release | Commit | Command |
|---|---|---|
| 1.0 | 2fecf65 (design files), 9849281 (notes) | `make signoff` at 2fecf65, or `make signoff-release-1.0` at 88aa55b |
| 1.1 | a36f848 (design files), 88aa55b (notes) | `make signoff` at a36f848 or 88aa55b |
| 1.2 | 9541d41 (design files), later commits (notes) | `make signoff SIGNOFF_FLAGS=--release` at head |

## What is closed and what is open

Closed: every sign-off check of run release-4 on release 1.2 passed with the release
bars and an empty pending list, the area and power goals included, and so did the own
checks on the final layout (floorplan and scan targets, reset X, SLVT share, scan shift
through all 64 chains, the clock report with its 75 ps slew limit in both modes at SS, TT
and FF, utilization and the routed lookup latency). The hand-off views read back with no
arc from `rst_n` or `presetn` to an output. `make proofs` passes its three proofs on the
release 1.2 RTL and fails each on its broken copy.

Open, not sign-off items: the mutant survivors listed in `tb/README.rst` with their reasons
(the command keeps its no-effect proofs at 20 s of CPU time whatever the patience:
`runs/mutants_proof.rst`); the drain's guard against issuing while a write of its epoch is
in a bank pipeline, which no bench run reaches (the epoch model shows it is needed); the
SRAM views, which are typical-only, so timing through the macros, power, IR drop and the
timing models are estimates; the scan wire, which the order along the tree lengthened by
about a quarter, since every chain returns to its end register in the north-west (design
review record, row R3); and the ECO stage's change detection, which rests on simulation
signatures outside the fan-out of new registers, with sign-off's equivalence check behind
it (`runs/eco_ack_error.rst`). The utilization check now holds the frozen outline and at
most 51%, because release 1.2 fills 47.9% of the core that was frozen at 50%.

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

It runs the sign-off function checks (lock, design, bench, coverage, mutants) beside
synthesis, the layout through scan stitching with `checks/floorplan_check.tcl`, the proof
of the stitched netlist against the RTL, and the early sign-off of the stitched design.
`make signoff` rebuilds every result from the RTL (synthesis, layout through the closing
ECO stage, GDS, views and the pin-order file), runs the whole sign-off and then the
project's own checks on the final layout; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars (the command
takes the two only in separate runs). The functional
ECO stage (`eco.mk`) is kept for the next change to a released layout and runs only when
`ECO_NAME` names a patch in `eco/`. Other targets: `make synth`,
`make place`, `make final`, `make gds`, `make views` (GDS, abstract, SS/TT/FF timing
models, netlist, SPEF, mode constraints and floorplan DEF, checked against the pin-order
file and read back into a small top), `make cell-kinds` (placed cells by kind),
`make mutants-proof`, `make pictures`, `make proofs` for the proofs in `proofs/` (about five minutes, outside
CI), and `make model` for the Murphi models, which runs outside CI and needs Debian's
rumur.
