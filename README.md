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
its pins. It is drawn by `flow/picture.tcl` from run place-e4-1 (see `runs/`).

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and the
layout flow through detailed placement are in place at full size; the clock tree,
routing, GDS, views and a whole sign-off run are in progress. Open items are listed in
`signoff/pending`.

| Target (the specification) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | +85.6 ps worst setup slack after placement, ideal clocks | place-e4-1 |
| ingress throughput | at least 990 writes per 1,000 cycles | 996 | bench, workload |
| drain throughput | at least 480 lines per 1,000 cycles | 500 | bench, workload |
| epoch gap | at most 45 cycles | 42 | bench, workload |
| lookup latency, every bank | at most 7 cycles | 6 on the RTL; not yet on the routed netlist | bench, workload |
| epochs in flight | 4 to 16, planned 8 | 4, set from the cell count | synthesis sizing |
| cells | estimate 50,000; ceiling 100,000 | 77,241 synthesized, 91,749 placed | synthesis, place-e4-1 |
| SLVT share | at most 25% of cells | 1.0% placed | place-e4-1 |
| scan chains | at most 450 flops each | 64 chains, at most 352 flops (63 on clk, 1 on pclk) | place-e4-1 |
| outline | 2:1, from 50% utilization at RTL freeze | trial die 420 x 210 um, 53.3% utilization | place-e4-1 |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 signal, M8 and M9 straps | flow settings |
| hold | SS and FF | not yet run | |
| static IR drop | within 2.5% per rail | not yet run | |

The bench figures come from `signoff run signoff/sheathbill_pb.toml --only bench` on
commit 6b7d287 and later; the placement figures from run place-e4-1 on the same commit.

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
design. Other targets: `make synth`, `make place`, `make pictures`, `make model` (the
Murphi models, outside CI).
