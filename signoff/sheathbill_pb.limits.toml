kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 2.5

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["wr_*", "lk_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dr_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_ingress_per_kcycle"
min = 990

[[goal]]
figure = "bench_drain_per_kcycle"
min = 480

[[goal]]
figure = "bench_epoch_gap_cycles"
max = 45

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

# OUTLINE
# Set at RTL freeze from 50% utilization: 16,553 um2 of cells, 374 um2 of taps and
# 31,505 um2 of macros over a 2:1 core, with the long edge north.
[[goal]]
figure = "die_area_um2"
max = 100000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
