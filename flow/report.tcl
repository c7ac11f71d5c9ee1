source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# TIMING
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports_dir/place_timing.txt
report_worst_slack -max -digits 1 >> $reports_dir/place_timing.txt
report_tns -digits 1 >> $reports_dir/place_timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_path_classes place

# WORST PATHS
# The split into cells and wires tells a deep cone of logic from a long way across the die.
set table [open $reports_dir/place_worst_paths.txt w]
puts $table [format "%8s %6s %6s %6s %7s  %s" slack levels cells wires um "start -> end"]
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 39]
foreach path_end $ends {
  lassign [path_split $path_end] levels cell_delay wire_delay distance
  puts $table [format "%8.1f %6d %6.0f %6.0f %7.0f  %s -> %s" [get_property $path_end slack] $levels $cell_delay $wire_delay \
    $distance [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $table

# AREA AND THRESHOLD MIX
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
}
set area_report [open $reports_dir/place_area.txt w]
foreach line [list \
  [format "core area          %10.1f um2" $core_area] \
  [format "macro area         %10.1f um2" $macro_area] \
  [format "standard cell area %10.1f um2 in %d cells, %d sequential" $cell_area $cells $flops] \
  [format "tap area           %10.1f um2" $tap_area] \
  [format "utilization        %10.1f %% of the core" [expr {100 * ($macro_area + $cell_area + $tap_area) / $core_area}]] \
  [format "cell density       %10.1f %% of the core beside the macros" [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]] \
  [format "SLVT share         %10.1f %% of the cells" [expr {100.0 * $slvt / $cells}]]] {
  puts $line
  puts $area_report $line
}
close $area_report

# BUS CUTS
source [file join $flow_dir cut_count.tcl]

# CONGESTION
global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose
source [file join $flow_dir congestion_map.tcl]
