source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
open_stage cts $corners
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

keep_port_buffers

# ELECTRICAL REPAIR
repair_design

# SETUP AND HOLD
# Setup is repaired first, at the slow corner, and hold after it at both corners with a margin for routing.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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
