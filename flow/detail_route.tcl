source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
open_stage fill $corners
estimate_parasitics -global_routing
read_constraints

# DETAILED ROUTE
# The technology LEF of the kit has no antenna rules, so no diodes are planned and the router's antenna pass has
# nothing to check.
detailed_route -output_drc $reports_dir/detail_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

check_supplies

save_stage detail_route
