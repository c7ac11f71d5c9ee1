# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_en]   ;# scan muxes and clock-gate test enables are off in functional mode
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers drive the resets in functional mode

# The timing views of the block are written from this file. It leaves out the input drivers, which a view would
# fold into every arc, so the top that uses a view brings its own.
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints .. common.sdc]
