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

The routed layout of run release-1, from which the final run differs by the five
buffers that its ECO sized up: four bank slices west to east, each with its four
data macros in two pairs and its tag and mask macros along the south edge, the port
logic in the north strip below its pins. The placement picture and the congestion map of
the same run are `doc/images/placed.png` and `doc/images/congestion.png`, drawn by
`flow/picture.tcl` and the report stage.

## Release 1.0

Release 1.0 is marked by its release note (Sheathbill-PB release 1.0, in `doc/`), which
says what it rests on and what was not run. Run release-2 gave **SIGNOFF PASS** for `sheathbill_pb`, and every own check of `make signoff-own` passed, so the design is signed off at that commit. The sign-off results
(in `doc/`) give every check.

Every figure below comes from run release-2: `make signoff SIGNOFF_FLAGS=--record` in a
fresh clone of commit 2fecf65 with an empty build folder, which synthesized, laid out,
wrote the views and ran the whole sign-off and then the project's own checks
(`runs/release_signoff.rst`). Figures that rest on the typical-only SRAM views are
estimates.

| Target (the specification) | Limit | Measured in release-2 |
|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack at least 0 | +48.8 ps at SS (shift +840.9 ps) (sign-off, both modes, every corner) |
| hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +8.9 ps at FF, +15.9 ps at TT, +25.4 ps at SS (sign-off) |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met (sign-off electrical) |
| port registers around the mean arrival | 50 ps (sign-off), 30 ps (plan) | 27.5 ps (sign-off, both modes, every corner); -18.4 to +27.9 ps at SS, -12.8 to +26.6 ps at FF (own clock report) |
| clock-pin slew | 60 ps at TT | 37.3 ps |
| ingress throughput | at least 990 writes per 1,000 cycles | 996 |
| drain throughput | at least 480 lines per 1,000 cycles | 500 |
| epoch gap | at most 45 cycles | 42 |
| lookup latency, every bank | at most 7 cycles | 6 on the RTL and on the routed netlist |
| static IR drop | 2.5% per rail | 2.37% VDD, 2.20% VSS (estimate) |
| power | | 179.8 mW on the workload (estimate) |
| DRC, LVS, equivalence, RTL proof, gate simulation, crossings | clean | pass; DRC has no marker outside the classes that stock blocks break |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 control |
| coverage | 90% lines and branches | pass |
| epochs in flight | 4 to 16, planned 8 | 4, set from the cell count |
| cells | estimate 50,000; ceiling 100,000 | 75,650 synthesized, 125,492 placed with scan, tree and repair |
| SLVT share | at most 25% of cells | 3.6% |
| scan chains | at most 450 flops each | 64 chains of at most 351 flops, all shifted |
| outline | 2:1 from 50% utilization at freeze | 447.12 x 223.56 um, 50.0% |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 signal, clock on M6 and M7, M8 and M9 straps |

## What is closed and what is open

Closed: every sign-off check of run release-2 passed, with an empty pending list, and so did the own checks (floorplan and scan targets, reset X, SLVT share, scan shift through all 64 chains, the clock report in both modes at SS, TT and FF, utilization and the routed lookup latency). The run with the release bars on the same build (signoff run --release, which also plants the eight bad inputs of the own checks, faults 8 of 8) gave SIGNOFF PASS with 30 checks passed.

Open, not sign-off items: the mutant survivors listed in `tb/README.rst` with their reasons; the drain's guard against issuing while a write of its epoch is in a bank pipeline, which no bench run reaches (the epoch model shows it is needed); and the SRAM views, which are typical-only, so timing through the macros, power, IR drop and the timing models are estimates.

The closure from the baseline run on the freeze layout is recorded in `runs/`: the
baseline sign-off (`runs/baseline_signoff.rst`), the port register feeds
(`runs/port_register_feeds.rst`), the own checks' planted faults
(`runs/own_check_faults.rst`), the views' read-back (`runs/views_readback.rst`) and the
runs table (`runs/runs.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `sheathbill_pb.sv` is the top |
| `tb/` | testbench, reference model, scoreboard and the macro and cell simulation models |
| `constraints/` | SDC for the functional and scan shift modes, and the views' constraints |
| `flow/` | layout stages as OpenROAD Tcl scripts, one per stage |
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

    make -j2 ci

It runs the sign-off function checks (lock, design, bench, coverage, mutants) beside
synthesis, the layout through scan stitching with `checks/floorplan_check.tcl`, the
proof of the stitched netlist against the RTL, and the early sign-off of the stitched
design. `make signoff` rebuilds every result from the RTL (synthesis, layout through the
ECO stage, GDS, views and the pin-order file), runs the whole sign-off and then the
project's own checks (`make signoff-own`); `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. Other targets: `make synth`, `make place`, `make final`, `make gds`,
`make views` (GDS, abstract, SS/TT/FF timing models, netlist, SPEF, mode constraints and
floorplan DEF, checked against the pin-order file and read back into a small top),
`make pictures`, `make proofs` for the proofs in `proofs/` (about five minutes, outside
CI), and `make model` for the Murphi models, which runs outside CI and needs Debian's
rumur.
