set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SLICE CUTS
# A cut runs along the boundary of two neighbouring bank slices, where their macros meet back to back. It is taken
# midway between the east edge of one bank's macros and the west edge of the next bank's, which is the boundary
# itself while they touch.
set extents [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp $bank_pattern [$inst getName] -> bank]} continue
  set box [$inst getBBox]
  if {[dict exists $extents $bank]} {
    lassign [dict get $extents $bank] left right
    dict set extents $bank [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
  } else {
    dict set extents $bank [list [$box xMin] [$box xMax]]
  }
}
set cuts {}
for {set bank 1} {$bank < $slices} {incr bank} {
  lappend cuts [expr {([lindex [dict get $extents [expr {$bank - 1}]] 1] + [lindex [dict get $extents $bank] 0]) / 2}]
}

# LOGICAL NETS
# Nets joined by buffers and inverters (any cell with one input and one output) count as one wire, so a repeated
# bus bit crosses a cut once.
proc root {net} {
  while {[dict exists $::parent $net]} {
    set net [dict get $::parent $net]
  }
  return $net
}

set parent [dict create]
set repeaters [dict create]
foreach inst [$block getInsts] {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[$inst getMaster] isBlock]} continue
  dict set repeaters $inst 1
  set a [root [lindex $inputs 0]]
  set b [root [lindex $outputs 0]]
  if {$a ne $b} {
    dict set parent $b $a
  }
}

# NETS ACROSS EACH CUT
# A net is a bus wire when it joins a bank to another bank, the shared logic or a port. Clock nets are left out.
# A net that crosses only for its scan load is counted apart, since the chains may be stitched again.
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set group [root $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $repeaters $inst]} continue
    set owner [expr {[regexp $bank_pattern [$inst getName] -> bank] ? "bank$bank" : "shared"}]
    set kind [expr {$pin in {CLK clk} ? "clock" : $pin eq "SI" ? "scan" : ""}]
    dict lappend pins $group [list [lindex [$iterm getAvgXY] 1] $owner $kind]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    dict lappend pins $group [list [expr {([$box xMin] + [$box xMax]) / 2}] port ""]
  }
}

proc spans {members cut} {
  set xs [lmap member $members {lindex $member 0}]
  expr {[llength $xs] > 1 && [tcl::mathfunc::min {*}$xs] < $cut && [tcl::mathfunc::max {*}$xs] > $cut}
}

set counts [dict create]
dict for {group members} $pins {
  set kinds [lmap member $members {lindex $member 2}]
  if {"clock" in $kinds} continue
  set functional [lsearch -all -inline -not -index 2 $members scan]
  set owners [lsort -unique [lmap member $functional {lindex $member 1}]]
  set kind [expr {[llength $owners] > 1 && [lsearch -glob $owners bank*] >= 0 ? "bus" : "other"}]
  foreach cut $cuts {
    if {[spans $functional $cut]} {
      dict incr counts "$cut $kind"
    } elseif {[spans $members $cut]} {
      dict incr counts "$cut scan"
    }
  }
}

# TRACKS ACROSS EACH CUT
# The macros block M1 to M4, so an M4 track crosses a cut only where no macro stands on the cut line. Where two
# macros meet back to back at a cut, both block it.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set cut_tracks [dict create]
foreach cut $cuts {
  set tracks 0
  foreach layer {M4 M6} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach y [$grid getGridY] {
      if {$y <= [$core yMin] || $y >= [$core yMax]} continue
      set blocked 0
      if {$layer eq "M4"} {
        foreach box $macro_boxes {
          if {$cut >= [$box xMin] && $cut <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set blocked 1
            break
          }
        }
      }
      if {!$blocked} {
        incr tracks
      }
    }
  }
  dict set cut_tracks $cut $tracks
}

set cut_report [open [file join $reports_dir cut_count.txt] w]
puts $cut_report [format "%-10s %8s %6s %6s %6s %10s" cut x_um bus other scan m4_m6_tracks]
set bank 0
foreach cut $cuts {
  set figures [lmap kind {bus other scan} {expr {[dict exists $counts "$cut $kind"] ? [dict get $counts "$cut $kind"] : 0}}]
  set line [format "%-10s %8.1f %6d %6d %6d %10d" "bank $bank|[expr {$bank + 1}]" [expr {$cut / $dbu}] {*}$figures \
    [dict get $cut_tracks $cut]]
  puts $line
  puts $cut_report $line
  incr bank
}
close $cut_report
