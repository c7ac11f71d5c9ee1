source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir clock_report.tcl]

# METAL-ONLY ECO: FINAL LAYOUT
# The spliced DEF is the final layout. The database, netlist and parasitics are written from it, and the layout is
# timed on the parasitics that sign-off extracts.
set ::clock_tree_built 1
set final_dir $::env(FINAL_DIR)
set name $::env(DESIGN_NAME)
read_libraries $corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $final_dir/$name.def
set block [ord::get_db_block]
source [file join $::platform_dir setRC.tcl]

# Each used spare keeps dont-touch, and so do the unused ones with their tie nets.
foreach inst [$block getInsts] {
  if {[string match $::spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch true
  }
}
write_db $final_dir/$name.odb
write_db $results_dir/eco.odb
set physical_cells [concat $filler_masters $tap_master]
write_verilog -remove_cells $physical_cells $final_dir/$name.v

# PARASITICS
exec env EXTRACT_DEF=$final_dir/$name.def EXTRACT_SPEF=$final_dir/${name}_slow.spef openroad -no_splash -no_init \
  -threads 1 -exit [file join $flow_dir extract.tcl] > $reports_dir/eco_extract.log 2>@1
file copy -force $final_dir/${name}_slow.spef $final_dir/${name}_fast.spef
read_corner_spef $final_dir/${name}_slow.spef
read_constraints
read_corner_spef $final_dir/${name}_slow.spef

# REPORTS
report_corner_timing final
report_clock_tree $reports_dir/final_clock.txt

# TOUCHED PATHS
# Setup at SS and hold at SS and FF through each changed net, with the worst port inputs beside them.
set channel [open $::env(ECO_NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel
set table [open $reports_dir/eco_touched.txt w]
puts $table [format "%-28s %10s %10s %10s" net "setup SS" "hold SS" "hold FF"]
foreach net_name $nets {
  set pins [get_pins -quiet -of_objects [get_nets $net_name]]
  if {![llength $pins]} {
    continue
  }
  set row [list $net_name]
  foreach {delay corner} {max slow min slow min fast} {
    set paths [find_timing_paths -through $pins -path_delay $delay -scene $corner -group_path_count 1]
    lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  puts $table [format "%-28s %10s %10s %10s" {*}$row]
}
puts $table ""
puts $table "worst port inputs, setup at SS"
foreach path [find_timing_paths -from [all_inputs] -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1] {
  puts $table [format "%-24s %-52s %8.2f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $table

set summary [open $reports_dir/final_summary.txt w]
set cells 0
set area 0.0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_cells} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "cells %d, cell area %.1f um2" $cells $area]
close $summary
