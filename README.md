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

The routed layout of release 1.1 from run release-3: four bank slices west to east, each
with its four data macros in two pairs and its tag and mask macros along the south edge,
the port logic in the north strip below its pins. The placement picture and the
congestion map of the same run's release 1.0 layout, which the ECO leaves in place, are
`doc/images/placed.png` and `doc/images/congestion.png`, drawn by `flow/picture.tcl`
and the report stage.

## Release 1.1

The head of the repository folds the release 1.1 change into `rtl/` and `tb/` as the start
of release 1.2, whose layout is not signed off yet; the figures below are release 1.1's.

Release 1.1 is release 1.0 with one change, made as a functional ECO on the routed release
1.0 database: ACK_ERROR in bit 1 of CONTROL, a sticky flag that every rejected
acknowledgment sets and that firmware clears by writing 1 (interface specification,
section Registers). The RTL and bench change is `eco/ack_error.patch`; the ECO stage adds
7 cells, wires 7 released cells into the new logic where they stand, removes 2, moves no
start cell and routes 61 nets again (`runs/eco_ack_error.rst`). Its release note is
Sheathbill-PB release 1.1, in `doc/`.

Run release-3, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit a36f848
with an empty build folder, rebuilt the release 1.0 database, applied the ECO, and gave
**SIGNOFF PASS** for the ECO configuration `sheathbill_pb-eco` (29 checks passed, the
frozen check and its goals included), and every own check passed, so release 1.1 is signed
off at that commit. The run with the release bars on the same build (`signoff run
signoff/sheathbill_pb-eco.toml --release`, faults 8 of 8 on the ECO database, record 20
of 20) gave SIGNOFF PASS with 31 checks passed. The sign-off results (in `doc/`) give every check. Every figure below
comes from run release-3; figures that rest on the typical-only SRAM views are estimates.

| Target (the specification) | Limit | Measured in release-3 |
|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack at least 0 | +48.8 ps at SS (shift +841.4 ps) (sign-off, both modes, every corner) |
| hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +8.9 ps at FF, +15.9 ps at TT, +25.4 ps at SS (sign-off) |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met (sign-off electrical) |
| port registers around the mean arrival | 50 ps (sign-off), 30 ps (plan) | 27.5 ps (sign-off, both modes, every corner); -18.4 to +27.9 ps at SS, -12.9 to +26.6 ps at FF (own clock report) |
| clock-pin slew | 60 ps at TT | 37.3 ps |
| ingress throughput | at least 990 writes per 1,000 cycles | 996 |
| drain throughput | at least 480 lines per 1,000 cycles | 500 |
| epoch gap | at most 45 cycles | 42 |
| lookup latency, every bank | at most 7 cycles | 6 on the RTL and on the routed netlist |
| static IR drop | 2.5% per rail | 2.37% VDD, 2.20% VSS (estimate) |
| power | | 179.8 mW on the workload (estimate) |
| DRC, LVS, equivalence, RTL proof, gate simulation, crossings | clean | pass; DRC has no marker outside the classes that stock blocks break |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 control (patched RTL) |
| coverage | 90% lines and branches | 99.7% lines, 99.4% branches |
| epochs in flight | 4 to 16, planned 8 | 4, set from the cell count |
| cells | estimate 50,000; ceiling 100,000 | 75,644 synthesized from the patched RTL (sign-off's count), 125,497 placed with scan, tree and repair |
| SLVT share | at most 25% of cells | 3.6% |
| scan chains | at most 450 flops each | 64 chains of at most 351 flops, all shifted |
| outline | 2:1 from 50% utilization at freeze | 447.12 x 223.56 um, 50.0% |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 signal, clock on M6 and M7, M8 and M9 straps |
| ECO (frozen start: the release 1.0 database) | added at most 9, removed at most 2, none moved or resized, at most 100 nets rerouted | 7 added, 2 removed, 0 moved, 0 resized, 77 nets rerouted (sign-off's count) |

## Release 1.0

Release 1.0 (commit 9849281, design files of commit 2fecf65) stays signed off by run
release-2, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 2fecf65 with an
empty build folder: **SIGNOFF PASS** for `sheathbill_pb` with 28 checks passed, every own
check passed, and the run with the release bars (30 checks, faults 8 of 8) passed too
(`runs/release_signoff.rst`, release note Sheathbill-PB release 1.0 in `doc/`).

## Rebuilding a release

Each release is rebuilt from its own commit, in a fresh clone with an empty build folder.
The head of the repository has the release 1.1 change folded into the RTL and testbench,
so it builds neither release.

| Release | Commit | Command |
|---|---|---|
| 1.0 | 2fecf65 (design files), 9849281 (notes) | `make signoff` at 2fecf65, or `make signoff-release-1.0` at 88aa55b |
| 1.1 | a36f848 (design files), 88aa55b (notes) | `make signoff` at a36f848 or 88aa55b |

## What is closed and what is open

Closed: every sign-off check of run release-3 on release 1.1 passed, with an empty pending
list, and so did the own checks on the ECO database (floorplan and scan targets, reset X,
SLVT share, scan shift through all 64 chains, the clock report in both modes at SS, TT and
FF, utilization and the routed lookup latency). The hand-off views of release 1.1 read back
with no arc from `rst_n` or `presetn` to an output (`runs/views_reset_arcs.rst`).

Open, not sign-off items: the mutant survivors listed in `tb/README.rst` with their reasons
(a run with patience 15 decided none of them, because the command keeps its proofs at 20 s
of CPU time whatever the patience: `runs/mutants_proof.rst`); the drain's guard against
issuing while a write of its epoch is in a bank pipeline, which no bench run reaches (the
epoch model shows it is needed); the SRAM views, which are typical-only, so timing through
the macros, power, IR drop and the timing models are estimates; and the ECO's change
detection, which rests on simulation signatures outside the fan-out of new registers, with
sign-off's equivalence check behind it (`runs/eco_ack_error.rst`).

The closure of release 1.0 from the baseline run on the freeze layout is recorded in
`runs/`: the baseline sign-off (`runs/baseline_signoff.rst`), the port register feeds
(`runs/port_register_feeds.rst`), the own checks' planted faults
(`runs/own_check_faults.rst`), the views' read-back (`runs/views_readback.rst`) and the
runs table (`runs/runs.rst`).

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
| `proofs/` | SymbiYosys proofs of logic removed as having no effect at the ports |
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
`runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars. The functional
ECO stage (`eco.mk`) is kept for the next change to a released layout and runs only when
`ECO_NAME` names a patch in `eco/`. Other targets: `make synth`,
`make place`, `make final`, `make gds`, `make views` (GDS, abstract, SS/TT/FF timing
models, netlist, SPEF, mode constraints and floorplan DEF, checked against the pin-order
file and read back into a small top), `make cell-kinds` (placed cells by kind),
`make mutants-proof`, `make pictures`, `make proofs` for the proofs in `proofs/` (about five minutes, outside
CI), and `make model` for the Murphi models, which runs outside CI and needs Debian's
rumur.
