source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
open_stage scan_order $corners
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

keep_port_buffers

# ELECTRICAL REPAIR
repair_design

# SETUP
# Hold waits for the global routes, whose wires the router keeps. Placement estimates of the short hold paths are
# further off than the margin that would cover them.
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_corner_timing cts_repair
report_design_area

save_stage cts_repair
