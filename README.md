# Sheathbill-PB

Sheathbill-PB is the epoch-ordered persist buffer of one DDR5 channel in a CXL
persistent-memory expander. Host writes are coalesced per line and per epoch in four
banks of SRAM, and each epoch is handed to the DDR5 controller's write port only after
every line of the epoch before it has been acknowledged by the media. A lookup port
returns the newest buffered bytes of a line so that the controller can merge reads, and
APB holds configuration, status and counters. The block is one flat level,
`sheathbill_pb`, in ASAP7 at 1.0 GHz, with 24 SRAM macros placed among the standard
cells.

![Placed layout](doc/images/placed.png)

The picture shows the placed design on the trial die of 420 by 210 um: four bank slices
west to east, each with its four data macros in two pairs facing a pin channel and its
tag and mask macros along the south edge, and the port logic in the north strip below
its pins. It is drawn by `flow/picture.tcl` from run place-e4-1 (see `runs/`), before
the outline was widened at RTL freeze.

## Status

The design is **not signed off**. The RTL, the testbench with its reference model, the
constraints of both modes and the layout flow from synthesis to GDS and views run at full
size, and one whole sign-off has been run. The RTL is proposed frozen at commit 0ed6609,
with the 2:1 outline of 447.12 x 223.56 um derived from 50% utilization (see the design
plan, section Floorplan) and the pin-order file `doc/pin_order.txt`. Every miss stands in
`signoff/pending` with its figure.

The whole sign-off ran on run e4-run3 (EPOCHS 4, trial die of 420 x 210 um), whose layout
was built by the flow scripts before their last three fixes (committed in 9ebc58b and
described in `runs/first_signoff.rst`). The frozen outline (run freeze-1, commit 0ed6609
and later) has been judged by sign-off's slack and electrical checks, which pass, by the
flow's own timing and by the project's own checks; its whole sign-off has not been run.

| Target (the specification) | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps | slack at least 0 | met in both modes at every corner (sign-off slack check); +52.9 ps by the flow's own timing | freeze-1 |
| hold at SS and FF, 8 ps | slack at least 0 | met in both modes at every corner (sign-off slack check); +9.6 ps at FF by the flow; the trial-die run missed by 20.9 ps | freeze-1; e4-run3 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met (sign-off electrical check); the trial-die run had 12 unbuffered inputs | freeze-1; e4-run3 |
| port registers around the mean arrival | 5% of the period or 30 ps | **81.1 ps at SS (sign-off, miss)**; -51.5 to +62.1 ps (own check, freeze outline) | e4-run3; freeze-1 |
| clock-pin slew | 60 ps at TT | 39.6 ps | e4-run3 |
| ingress throughput | at least 990 writes per 1,000 cycles | 996 | bench, workload |
| drain throughput | at least 480 lines per 1,000 cycles | 500 | bench, workload |
| epoch gap | at most 45 cycles | 42 | bench, workload |
| lookup latency, every bank | at most 7 cycles | 6 on the RTL and on the routed netlist | bench; e4-run3 |
| static IR drop | 2.5% per rail | 2.04% VDD, 2.02% VSS (estimate on abstract SRAM power) | e4-run3 |
| power | | 179 mW on the workload (estimate, typical SRAM views) | e4-run3 |
| DRC, LVS, equivalence, gate simulation | clean | pass; DRC has no marker outside the classes stock blocks break | e4-run3 |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | CI |
| coverage | 90% lines and branches | pass | CI |
| epochs in flight | 4 to 16, planned 8 | 4, set from the cell count | synthesis sizing |
| cells | estimate 50,000; ceiling 100,000 | 77,241 synthesized | synthesis |
| SLVT share | at most 25% of cells | 1.26% | e4-run3 |
| scan chains | at most 450 flops each | 64 chains of at most 352 flops, all shifted | e4-run3 |
| outline | 2:1 from 50% utilization at freeze | 447.12 x 223.56 um, 50.3% | freeze-1 |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 signal, M8 and M9 straps | flow settings |

Figures on the SRAMs rest on their abstract, typical-only views and are estimates. The
bench figures come from `signoff run signoff/sheathbill_pb.toml --only bench` at commit
0ed6609 and later.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `sheathbill_pb.sv` is the top |
| `tb/` | testbench, reference model, scoreboard and the macro simulation models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages as OpenROAD Tcl scripts, one per stage |
| `tools/` | synthesis script and the make includes of the team's tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `checks/` | the project's own checks: floorplan and scan targets, reset X, SLVT share |
| `model/` | Murphi models of the epoch protocol and the bank pipeline |
| `proofs/` | SymbiYosys proofs of logic removed as having no effect at the ports |
| `doc/` | design plan, interface specification, design review record, integration notes |
| `runs/` | table and records of the layout and sign-off runs |

## Building and testing

The tools needed are the sign-off command `signoff`, the team's synthesis,
place-and-route, simulation and equivalence tools (listed with their versions in
`tools/README.rst`), OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to `build/`.

The test command, which CI runs through `.ci/run`, is:

    make -j2 ci

It runs the sign-off function checks (lock, design, bench, coverage, mutants) beside
synthesis, the layout through scan stitching with `checks/floorplan_check.tcl`, the
proof of the stitched netlist against the RTL, and the early sign-off of the stitched
design. `make signoff` rebuilds every result from the RTL (synthesis, layout through the
ECO stage, GDS, views and the pin-order file), runs the whole sign-off and then the
project's own checks (`make signoff-own`). Other targets: `make synth`, `make place`,
`make final`, `make gds`, `make views`, `make pictures`, `make model` for the Murphi
models, which runs outside CI and needs Debian's rumur, and `make proofs` for the proofs
in `proofs/` (about five minutes, also outside CI).
