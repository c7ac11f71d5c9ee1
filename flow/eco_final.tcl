source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir clock_report.tcl]
source [file join $flow_dir touched.tcl]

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

# SLEW AND CAPACITANCE
# The Liberty limits at every corner, as sign-off's electrical check reads them on the same parasitics. A spare of
# the smallest size driving a net across the die is the case to catch.
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_electrical.txt
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
if {$slews || $loads} {
  error "eco: $slews pins over their slew limit and $loads over their capacitance limit ($reports_dir/eco_electrical.txt)"
}

# TOUCHED PATHS
report_touched $::env(ECO_NETS) $reports_dir/eco_touched.txt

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
