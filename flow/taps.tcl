source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage pins

# WELL TAPS
# The tap cell also serves as the end cap, so every row piece, the short ones in the channels too, starts and ends
# on a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# TAP REACH
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set rows 0
set far_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows
  set centers {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [lsort -integer [dict get $taps [$box yMin]]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend centers $x
      }
    }
  }
  if {![llength $centers]} {
    incr far_rows
    puts "Error: row [$row getName] at y [expr {[$box yMin] / $dbu}] has no tap"
    continue
  }
  set reach [expr {max([lindex $centers 0] - [$box xMin], [$box xMax] - [lindex $centers end])}]
  foreach a [lrange $centers 0 end-1] b [lrange $centers 1 end] {
    set reach [expr {max($reach, ($b - $a) / 2)}]
  }
  if {$reach / $dbu > $tap_reach} {
    incr far_rows
    puts "Error: row [$row getName] at y [expr {[$box yMin] / $dbu}] has a site [expr {$reach / $dbu}] um from a tap"
  }
}
puts "Tap reach checked on $rows rows"
if {$far_rows} {
  error "$far_rows rows reach beyond $tap_reach um from a tap"
}

save_stage taps
