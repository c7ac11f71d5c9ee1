source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir pin_order.tcl]

open_stage floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PORT BITS
set bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}

proc edge_order {ports} {
  set order {}
  foreach port $ports {
    if {![dict exists $::bits $port]} {
      error "port $port of the pin order is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 [dict get $::bits $port]] {
      lappend order [lindex $bit 1]
    }
    dict unset ::bits $port
  }
  return $order
}

set north [edge_order $north_ports]
set west [edge_order $west_ports]
if {[dict size $bits]} {
  error "ports without a place in the pin order: [dict keys $bits]"
}

# Pins alternate between the two layers of an edge, each on the nearest track of its own layer.
proc on_track {layer position vertical} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set track [expr {$first + round(($position * $::dbu - $first) / double($pitch)) * $pitch}]
  return [expr {$track / $::dbu}]
}

lassign $die_area die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
set half [expr {$pin_depth / 2}]

# NORTH EDGE
set left [expr {[$core xMin] / $dbu + $pin_edge_margin}]
set right [expr {[$core xMax] / $dbu - $pin_edge_margin}]
set step [expr {($right - $left) / ([llength $north] - 1)}]
set i 0
foreach pin $north {
  set layer [lindex $north_pin_layers [expr {$i % 2}]]
  set x [on_track $layer [expr {$left + $i * $step}] 1]
  set width [expr {[[$tech findLayer $layer] getWidth] / $dbu}]
  place_pin -pin_name $pin -layer $layer -location [list $x [expr {$die_y1 - $half}]] -pin_size [list $width $pin_depth]
  incr i
}

# WEST EDGE
# The west pins keep the span of the released abstract, which stays above the data macros and their halo, since
# those reach the west core edge and block M4.
set top [expr {[$core yMax] / $dbu - $pin_edge_margin}]
set bottom $west_pin_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] / $dbu + $macro_halo >= $bottom} {
    error "west pins: macro [$inst getName] and its halo reach above the pins' lowest place, $bottom um"
  }
}
set step [expr {($top - $bottom) / ([llength $west] - 1)}]
set i 0
foreach pin $west {
  set layer [lindex $west_pin_layers [expr {$i % 2}]]
  set y [on_track $layer [expr {$top - $i * $step}] 0]
  set width [expr {[[$tech findLayer $layer] getWidth] / $dbu}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$die_x0 + $half}] $y] -pin_size [list $pin_depth $width]
  incr i
}

save_stage pins
