include = "signoff/sheathbill_pb.limits.toml"
name = "sheathbill_pb-eco"
design = "$eco_dir/src/design.json"

# Release 1.5: the release 1.4 layout with the drain hold, made in metal on the release 1.4 spare cells. The RTL and
# bench are the patched copy, and equivalence compares the layout with the patched RTL's synthesis.
[vars]
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth/sheathbill_pb.v"
def = "$eco_dir/flow/final/sheathbill_pb.def"
gds = "$eco_dir/flow/final/sheathbill_pb.gds"

# FROZEN
# The change uses spare cells that stand where release 1.4 placed them, and routes its nets on M2 to M5 (the pins and
# vias on M1 included). The clock tree already reaches the two spare flops that it uses.
[frozen]
start = "build/flow/final/sheathbill_pb.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = """release 1.5 changes release 1.4 by the connections of 27 spare cells and the wires of the nets that they join. \
No cell is added, removed, moved or resized, and no changed net had wires on M6 or above (flow/eco_spares.py \
refuses one that had)."""

# ECO FIGURES
# Every net but the changed ones is held as fixed wiring while the router lays the changed ones, so no other net can
# be rerouted: the ceiling is the count of changed nets that the ECO stage lists (eco_nets.txt).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 56

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TIMING
[timing]
max_delay_ns = 1.0

[[timing.port]]
name = ["wr_*", "lk_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dr_*", "ack_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester takes 40% of the period on each side of the scan ports, 363.6 ps of the 909 ps core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["wr_*", "lk_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SPEED, AREA AND POWER
# Release 1.3 is the DDR5-4400 grade: the core clock runs at 1.1 GHz, 909 ps, where the specification's limits hold
# 1.0 ns as the longest period. Of release 1.2's 172.3 mW on the workload, the 84 mW SRAM allowance stays and the other
# 88.3 mW scales with the clock to 181.1 mW, and the goal leaves 4 mW above that for the leakage of faster cells.
# Power and IR drop are estimates, since the SRAMs have no characterized power.
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "cell_area_um2"
max = 15000

[[goal]]
figure = "power_mw"
max = 185

[[goal]]
figure = "ir_drop_pct"
max = 2.5

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "port resets, sampled by two flops of their own domain on assertion and on release"

# Shift mode holds both resets released by case analysis and is not searched for crossings, so the resets have no
# entry of their own there.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request of the four-phase handshake, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge"]
reason = "core acknowledge of the four-phase handshake, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stable"]
reason = "synchronized core reset, read by the APB front end to refuse accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.held_wdata"]
reason = "held stable by pclk while the request is up, loaded by clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "held stable by clk while the acknowledge is up, loaded by pclk on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register is wider than 16 bits (IDLE_CYCLES), so the upper half of the APB write data is never stored"

# FAULTS
# One bad input for each own check on the final layout, planted in the copy's build folder. The clock report is
# run at one corner of functional mode, where each of its two faults is planted.
[[fault]]
name = "data_macro_flipped"
build = "python3 tests/cases/flip_data_macro.py build/eco/flow/final/sheathbill_pb.def"
command = "make own-floorplan FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "with no data macro facing back across 12.0 um"
needs = ["build/eco/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "pin_moved_one_track"
build = "python3 tests/cases/move_pin.py build/eco/flow/final/sheathbill_pb.def"
command = "make own-base FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "pins: 1 of 2101 pins changed"
needs = ["build/eco/flow/final/sheathbill_pb.def", "build/eco/flow/views/sheathbill_pb.lef"]
release = true

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/tie_scan_enable.py build/eco/flow/final/sheathbill_pb.v"
command = "make scan-shift FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "1 of 64 chains did not shift"
needs = ["build/eco/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "drain_valid_without_reset"
build = "python3 tests/cases/hold_register.py build/eco/flow/final/sheathbill_pb.v"
command = "make own-xprop-reset FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "XPROP UNKNOWN dr_valid"
needs = ["build/eco/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "slvt_over_share"
build = "python3 tests/cases/swap_to_slvt.py build/eco/flow/final/sheathbill_pb.v"
command = "make own-slvt-share FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "slvt_share: FAIL"
needs = ["build/eco/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "pclk_port_register_late"
build = "python3 tests/cases/raise_clock_resistance.py build/eco/flow/final/sheathbill_pb_slow.spef --pin 'u_apb.response_rdata[0]/CLK' --ohms 200000"
command = "make clock-report CLOCK_MODES=func CLOCK_PROCESSES=SS FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "of pclk arrives"
needs = ["build/eco/flow/final/sheathbill_pb.def", "build/eco/flow/final/sheathbill_pb_slow.spef"]
release = true

[[fault]]
name = "clock_pin_slew_over_limit"
build = "python3 tests/cases/raise_clock_resistance.py build/eco/flow/final/sheathbill_pb_slow.spef --pin 'g_bank[3].u_bank.mrg_tag[20]/CLK' --ohms 1000000"
command = "make clock-report CLOCK_MODES=func CLOCK_PROCESSES=SS FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "over the SDC's 75.0"
needs = ["build/eco/flow/final/sheathbill_pb.def", "build/eco/flow/final/sheathbill_pb_slow.spef"]
release = true

[[fault]]
name = "die_stretched"
build = "python3 tests/cases/stretch_die.py build/eco/flow/final/sheathbill_pb.def"
command = "make utilization FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "not 2:1 with the long edge north"
needs = ["build/eco/flow/final/sheathbill_pb.def", "build/eco/synth/sheathbill_pb.v"]
release = true

[[fault]]
name = "lookup_response_late"
build = "python3 tests/cases/delay_lookup_response.py build/eco/flow/final/sheathbill_pb.v"
command = "make lookup-latency FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "answered after 8 edges"
needs = ["build/eco/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "used_spare_input_floating"
build = "python3 tests/cases/use_spare.py build/eco/flow/final/sheathbill_pb.def --float B --out build/eco/flow/final/sheathbill_pb.def"
command = "make own-spare-reach FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks SPARE_ECO=1"
says = "of a used spare is floating"
needs = ["build/eco/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "used_spare_flop_tied"
build = "python3 tests/cases/tie_used_spare_flop.py build/eco/flow/final/sheathbill_pb.def"
command = "make own-floorplan FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks"
says = "holds the unused spare flop"
needs = ["build/eco/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "base_cell_moved"
build = "python3 tests/cases/move_base_cell.py build/eco/flow/final/sheathbill_pb.def"
fails = "frozen"
needs = ["build/eco/flow/final/sheathbill_pb.def", "build/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "gate_shape_added"
build = "$PYTHON_EXE tests/cases/gds_add_shape.py build/eco/flow/final/sheathbill_pb.gds --out build/eco/flow/final/sheathbill_pb.gds"
command = "make gds-layers FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks GDS_RELEASED=build/flow/final/sheathbill_pb.gds"
says = "gds layers: FAIL"
needs = ["build/eco/flow/final/sheathbill_pb.gds", "build/flow/final/sheathbill_pb.gds"]
release = true

[[fault]]
name = "spare_input_floating"
build = "python3 tests/cases/float_spare_input.py build/eco/flow/final/sheathbill_pb.def"
command = "make own-spare-reach FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth OWN_DIR=build/eco/own_checks SPARE_ECO=1"
says = "is floating, planned on spare_"
needs = ["build/eco/flow/final/sheathbill_pb.def"]
release = true

# Planted in the patched copy of the RTL in the build folder, which this configuration reads, for the bench's
# ACK_ERROR sweeps (testbench, APB edge rule): the run test=apb must fail on each. They are not design changes.
[[fault]]
name = "ack_error_clear_wins"
patch = "tests/faults/eco_ack_clear_wins.patch"
fails = "bench:run/test=apb,seed=1"
release = true

[[fault]]
name = "apb_request_extra_stage"
patch = "tests/faults/eco_request_extra_stage.patch"
fails = "bench:run/test=apb,seed=1"
release = true
