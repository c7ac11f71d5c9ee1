source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
open_stage global_route $corners

set block [ord::get_db_block]
set taps_before [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_master]]

# FILLERS
# The rows are filled ahead of detailed routing, so that the router sees the metal inside the decap cells.
filler_placement $filler_masters
global_connect
check_placement -verbose

# CHECKS
# Every site of every row must be taken, and the taps must all be there still.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set used [dict create]
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] eq $tap_master} {
    incr taps
  }
  set box [$inst getBBox]
  dict incr used [$box yMin] [$box dx]
}
set gaps 0
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr rows_by_y [$box yMin] [$box dx]
}
dict for {y width} $rows_by_y {
  set taken [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
  if {$taken < $width} {
    incr gaps
    if {$gaps <= 20} {
      puts "Error: row at y [expr {$y / $dbu}] has [expr {($width - $taken) / $site_width}] empty sites"
    }
  }
}
if {$gaps} {
  error "$gaps rows are not filled"
}
if {$taps != $taps_before} {
  error "$taps taps after fill, $taps_before before"
}
puts "Fill: every row filled, $taps taps kept"
check_supplies

save_stage fill
