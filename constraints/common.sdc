# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
# Every pin of both trees, buffer and gate inputs included, is held to 75 ps. Sign-off allows 60 ps at register clock
# pins at TT, and an edge at a register clock pin is about a quarter slower at SS than at TT.
set_max_transition -clock_path 75 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% in place of 5%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# OUTPUT LOADS
# Host write and lookup pins cross the fabric spine (about 50 um of wire and a receiver). The drain, APB and scan
# pins meet an abutting block.
set_load 10 [get_ports {wr_ready lk_req_ready lk_rsp_*}]
set_load 5 [get_ports {dr_valid dr_addr* dr_data* dr_mask* dr_epoch*}]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 5 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# HOST WRITE AND LOOKUP
set host_inputs [get_ports {wr_valid wr_addr* wr_data* wr_be* wr_barrier lk_req_valid lk_req_addr*}]
set host_outputs [get_ports {wr_ready lk_req_ready lk_rsp_*}]
set_input_delay {*}$core -max 500 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 500 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# DRAIN AND ACKNOWLEDGMENT
set controller_inputs [get_ports {dr_ready ack_valid ack_epoch*}]
set controller_outputs [get_ports {dr_valid dr_addr* dr_data* dr_mask* dr_epoch*}]
set_input_delay {*}$core -max 350 $controller_inputs
set_input_delay {*}$core -min 0 $controller_inputs
set_output_delay {*}$core -max 400 $controller_outputs
set_output_delay {*}$core -min 0 $controller_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# Chain 63 holds the pclk flops and chains 0 to 62 the clk flops. The tester takes 40% of the period on each side.
# In functional mode scan_out is still timed, because the last flop of a chain toggles there too.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set apb_scan_budget [expr {0.4 * [get_property [get_clocks pclk] period]}]

set_input_delay {*}$core -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$apb -max $apb_scan_budget [get_ports {scan_in[63]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$apb -max $apb_scan_budget [get_ports {scan_out[63]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[63]}]

# RESETS
# Both resets may change at any time and are sampled by two flops of their own domain, on assertion and on release,
# so the zero input delay is only a start for the bound. In functional mode the timer also follows rst_n through the idle test bypass
# to every register, where the 1 ns bound is well inside the two core periods that the synchronized reset takes.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}] ;# asynchronous reset inputs, bounded
set_false_path -hold -from [get_ports {rst_n presetn}]                     ;# asynchronous reset inputs have no hold relation

# CLOCK CROSSINGS
# The APB front end passes each access over a four-phase request and acknowledge through two-flop synchronizers, with
# address, data and response held stable while the handshake is up. The 1 ns bound lets every held bit settle well
# before the synchronized handshake that qualifies it two periods later, in either direction and at either core clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] ;# request, held address and write data
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]                     ;# pclk and clk are asynchronous
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] ;# acknowledge, core reset, held response
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]                     ;# pclk and clk are asynchronous
