include = "signoff/sheathbill_pb.limits.toml"
name = "sheathbill_pb-eco"
design = "$eco_dir/src/design.json"

# Release 1.1: the release 1.0 database with the acknowledgment-error flag added by a functional ECO. The RTL and
# bench are the patched copy, and equivalence compares the layout with the patched RTL's synthesis.
[vars]
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth/sheathbill_pb.v"
def = "$eco_dir/flow/final/sheathbill_pb.def"
gds = "$eco_dir/flow/final/sheathbill_pb.gds"

# FROZEN
[frozen]
start = "build/flow/final/sheathbill_pb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_091561_", "rebuffer22864"]
reason = """release 1.1 changes release 1.0 by the cells and nets of the acknowledgment-error flag alone. The two \
excepted cells are the NOR5 and the buffer of the former CONTROL bit 1 read path, which lose every load when that \
path is rebuilt, and which no new cell of the same function could take over in place."""

# ECO FIGURES
# The patched netlist needs one new register, the two cells of its next state and the eleven cells of the new read
# path of APB data bit 1. Seven of these take the place of released cells of the same function, so seven cells are
# added and two removed. Two more cells are allowed for hold buffers on the new paths. The router also rips up and
# lays again some neighbours of the 61 nets that the ECO changes, so the rerouted count has a third more room.
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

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

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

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
# One bad input for each own check on the ECO's final layout, planted in the copy's build folder. The clock report is
# run at one corner of functional mode, where each of its two faults is planted.
[[fault]]
name = "data_macro_flipped"
build = "python3 tests/cases/flip_data_macro.py build/eco/flow/final/sheathbill_pb.def"
command = "make own-floorplan FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth"
says = "with no data macro facing back across 12.0 um"
needs = ["build/eco/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/tie_scan_enable.py build/eco/flow/final/sheathbill_pb.v"
command = "make scan-shift FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth"
says = "1 of 64 chains did not shift"
needs = ["build/eco/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "drain_valid_without_reset"
build = "python3 tests/cases/hold_register.py build/eco/flow/final/sheathbill_pb.v"
command = "make own-xprop-reset FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth"
says = "XPROP UNKNOWN dr_valid"
needs = ["build/eco/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "slvt_over_share"
build = "python3 tests/cases/swap_to_slvt.py build/eco/flow/final/sheathbill_pb.v"
command = "make own-slvt-share FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth"
says = "slvt_share: FAIL"
needs = ["build/eco/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "pclk_port_register_late"
build = "python3 tests/cases/raise_clock_resistance.py build/eco/flow/final/sheathbill_pb_slow.spef --pin 'u_apb.response_rdata[0]/CLK' --ohms 200000"
command = "make clock-report FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth CLOCK_MODES=func CLOCK_PROCESSES=SS"
says = "of pclk arrives"
needs = ["build/eco/flow/final/sheathbill_pb.def", "build/eco/flow/final/sheathbill_pb_slow.spef"]
release = true

[[fault]]
name = "clock_pin_slew_over_limit"
patch = "tests/cases/clock_slew_limit.patch"
build = "python3 tests/cases/raise_clock_resistance.py build/eco/flow/final/sheathbill_pb_slow.spef --pin 'g_bank[3].u_bank.mrg_tag[20]/CLK' --ohms 1000000"
command = "make clock-report FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth CLOCK_MODES=func CLOCK_PROCESSES=SS"
says = "over the SDC's 250.0"
needs = ["build/eco/flow/final/sheathbill_pb.def", "build/eco/flow/final/sheathbill_pb_slow.spef"]
release = true

[[fault]]
name = "die_stretched"
build = "python3 tests/cases/stretch_die.py build/eco/flow/final/sheathbill_pb.def"
command = "make utilization FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth"
says = "not 2:1 with the long edge north"
needs = ["build/eco/flow/final/sheathbill_pb.def", "build/eco/synth/sheathbill_pb.v"]
release = true

[[fault]]
name = "lookup_response_late"
build = "python3 tests/cases/delay_lookup_response.py build/eco/flow/final/sheathbill_pb.v"
command = "make lookup-latency FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth"
says = "answered after 8 edges"
needs = ["build/eco/flow/final/sheathbill_pb.v"]
release = true
