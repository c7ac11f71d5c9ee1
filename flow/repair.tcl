source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage scan_stitch

# PORT BUFFERS
# Every switching port gets a buffer of its own, which sign-off asks for and which keeps the outside load off the
# port registers.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Clocks are still ideal here, so hold waits for the clock tree.
repair_timing -setup

check_supplies

save_stage repair
