# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_en]   ;# scan muxes and clock-gate test enables are off in functional mode
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers drive the resets in functional mode

# The shared files are found beside this one, from whatever folder a tool reads it.
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints drivers.sdc]
source [file join $constraints common.sdc]
