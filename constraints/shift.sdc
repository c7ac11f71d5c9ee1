# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# TEST CONTROLS
set_case_analysis 1 [get_ports scan_en]   ;# every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_mode] ;# the reset synchronizers pass the port resets straight through
set_case_analysis 1 [get_ports rst_n]     ;# the tester holds both resets released while the chains shift
set_case_analysis 1 [get_ports presetn]   ;# the tester holds both resets released while the chains shift

# The shared files are found beside this one, from whatever folder a tool reads it.
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints drivers.sdc]
source [file join $constraints common.sdc]
