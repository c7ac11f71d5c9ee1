include = "signoff/sheathbill_pb.limits.toml"
design = "design.json"

[vars]
synth_dir = "build/synth"

[files]
synth = "$synth_dir/sheathbill_pb.v"
def = "build/flow/final/sheathbill_pb.def"
gds = "build/flow/final/sheathbill_pb.gds"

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
# Power and IR drop are estimates, since the SRAMs have no characterized power. From release 1.6 the power goal is
# release 1.5's figure on the workload, 181.6 mW, so that the new floorplan gives none of it away.
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "cell_area_um2"
max = 15000

[[goal]]
figure = "power_mw"
max = 181.6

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
build = "python3 tests/cases/flip_data_macro.py build/flow/final/sheathbill_pb.def"
command = "make own-floorplan"
says = "with no data macro facing back across 21.91 um"
needs = ["build/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "macro_pins_off_track"
build = "python3 tests/cases/shift_macro.py build/flow/final/sheathbill_pb.def"
command = "make own-floorplan"
says = "lies between the M4 tracks"
needs = ["build/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "bank_registers_moved"
build = "python3 tests/cases/move_bank_registers.py build/flow/final/sheathbill_pb.def"
command = "make own-floorplan"
says = "inside slice 3, under 90.0%"
needs = ["build/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "sync_stages_apart"
build = "python3 tests/cases/move_sync_stage.py build/flow/final/sheathbill_pb.def"
command = "make own-floorplan"
says = "synchronizer stages u_apb.u_core_reset_sync.meta"
needs = ["build/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "pin_moved_one_track"
build = "python3 tests/cases/move_pin.py build/flow/final/sheathbill_pb.def"
command = "make own-base"
says = "pins: 1 of 2101 pins changed"
needs = ["build/flow/final/sheathbill_pb.def", "build/flow/views/sheathbill_pb.lef"]
release = true

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/tie_scan_enable.py build/flow/final/sheathbill_pb.v"
command = "make scan-shift"
says = "1 of 64 chains did not shift"
needs = ["build/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "drain_valid_without_reset"
build = "python3 tests/cases/hold_register.py build/flow/final/sheathbill_pb.v"
command = "make own-xprop-reset"
says = "XPROP UNKNOWN dr_valid"
needs = ["build/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "slvt_over_share"
build = "python3 tests/cases/swap_to_slvt.py build/flow/final/sheathbill_pb.v"
command = "make own-slvt-share"
says = "slvt_share: FAIL"
needs = ["build/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "pclk_port_register_late"
build = "python3 tests/cases/raise_clock_resistance.py build/flow/final/sheathbill_pb_slow.spef --pin 'u_apb.response_rdata[0]/CLK' --ohms 200000"
command = "make clock-report CLOCK_MODES=func CLOCK_PROCESSES=SS"
says = "of pclk arrives"
needs = ["build/flow/final/sheathbill_pb.def", "build/flow/final/sheathbill_pb_slow.spef"]
release = true

[[fault]]
name = "clock_pin_slew_over_limit"
build = "python3 tests/cases/raise_clock_resistance.py build/flow/final/sheathbill_pb_slow.spef --pin 'g_bank[3].u_bank.mrg_tag[20]/CLK' --ohms 1000000"
command = "make clock-report CLOCK_MODES=func CLOCK_PROCESSES=SS"
says = "over the SDC's 75.0"
needs = ["build/flow/final/sheathbill_pb.def", "build/flow/final/sheathbill_pb_slow.spef"]
release = true

[[fault]]
name = "die_stretched"
build = "python3 tests/cases/stretch_die.py build/flow/final/sheathbill_pb.def"
command = "make utilization"
says = "not 2:1 with the long edge north"
needs = ["build/flow/final/sheathbill_pb.def", "build/synth/sheathbill_pb.v"]
release = true

[[fault]]
name = "lookup_response_late"
build = "python3 tests/cases/delay_lookup_response.py build/flow/final/sheathbill_pb.v"
command = "make lookup-latency"
says = "answered after 8 edges"
needs = ["build/flow/final/sheathbill_pb.v"]
release = true

[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/cases/remove_spare_cluster.py build/flow/final/sheathbill_pb.def"
command = "make own-spare-reach"
says = "beyond the 40 um reach of every"
needs = ["build/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "spare_input_floating"
build = "python3 tests/cases/float_spare_input.py build/flow/final/sheathbill_pb.def"
command = "make own-spare-reach"
says = "is floating, planned on spare_"
needs = ["build/flow/final/sheathbill_pb.def"]
release = true

# The spare reach in its ECO form and the GDS layer comparison serve a metal-only fix. They are planted on the base
# layout, so that both checks stay tested while no fix is open: the final GDS, replaced by a copy of the views' GDS
# with one shape added, is compared with the views' GDS, which equals the final GDS as built.
[[fault]]
name = "used_spare_input_floating"
build = "python3 tests/cases/use_spare.py build/flow/final/sheathbill_pb.def --float B --out build/flow/final/sheathbill_pb.def"
command = "make own-spare-reach SPARE_ECO=1"
says = "of a used spare is floating"
needs = ["build/flow/final/sheathbill_pb.def"]
release = true

[[fault]]
name = "gate_shape_added"
build = "$PYTHON_EXE tests/cases/gds_add_shape.py build/flow/views/sheathbill_pb.gds --out build/flow/final/sheathbill_pb.gds"
command = "make gds-layers GDS_RELEASED=build/flow/views/sheathbill_pb.gds"
says = "gds layers: FAIL"
needs = ["build/flow/final/sheathbill_pb.gds", "build/flow/views/sheathbill_pb.gds"]
release = true

# Planted in a copy of the RTL for the bench's ACK_ERROR sweeps (testbench, APB edge rule): the run test=apb must fail
# on each. They are not design changes.
[[fault]]
name = "ack_error_clear_wins"
patch = "tests/faults/ack_clear_wins.patch"
fails = "bench:run/test=apb,seed=1"
release = true

[[fault]]
name = "apb_request_extra_stage"
patch = "tests/faults/request_extra_stage.patch"
fails = "bench:run/test=apb,seed=1"
release = true
