source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir clock_report.tcl]

set ::clock_tree_built 1
open_stage eco $corners
check_spares final
set block [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# LAYOUT
# The netlist leaves out the cells without logic.
set physical_cells [concat $filler_masters $tap_master]
write_db $final_dir/$::env(DESIGN_NAME).odb
write_def $final_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $physical_cells $final_dir/$::env(DESIGN_NAME).v

# PARASITICS
# The hand-off has a file for each corner, which are the same because the kit has one set of extraction rules.
read_extracted $final_dir/$::env(DESIGN_NAME)_[lindex $corners 0].spef $final_dir/$::env(DESIGN_NAME).def
read_constraints
read_corner_spef $final_dir/$::env(DESIGN_NAME)_[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
  file copy -force $final_dir/$::env(DESIGN_NAME)_[lindex $corners 0].spef $final_dir/$::env(DESIGN_NAME)_$corner.spef
}

# REPORTS
report_corner_timing final

# The register that the port delays count from moves with the tree and with the set of registers.
set references [open $reports_dir/final_port_reference.txt w]
foreach clock {clk pclk} {
  set pin [lindex [at_mean_arrival $clock] 3]
  puts $references "$clock reference [get_full_name $pin]"
}
close $references
report_clock_tree $reports_dir/final_clock.txt
drt::check_drc -output_file $reports_dir/final_drc.rpt
report_design_area

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set length 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + [$wire getLength]}]
  }
}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_cells} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $reports_dir/final_summary.txt w]
puts $summary [format "cells %d, cell area %.1f um2, signal wire %.0f um" $cells $area [expr {$length / $dbu}]]
close $summary
