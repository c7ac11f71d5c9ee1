source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
open_stage cts_repair $corners
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints

# CAPACITY
# The lower layers lose most, because the cell pins, the rails and the SRAM obstructions crowd them. Without these
# cuts the first routes pile onto M2 and M3 and the overflow rounds run for minutes.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
global_route -congestion_report_file $reports_dir/global_route_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# Repairs change the netlist inside an incremental session, which reroutes only the nets that they touch.
estimate_parasitics -global_routing
report_corner_timing global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

check_macros
check_supplies

estimate_parasitics -global_routing
report_corner_timing global_route_repair
report_design_area

save_stage global_route
