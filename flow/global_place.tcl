source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage scan_swap
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# BANK FENCES
# Left alone, the placer draws each bank's macro registers towards the shared units in the middle of the die, into
# the slice of a neighbour, and their macro nets grow long. For global placement only, the registers that take a
# macro's read data or drive its write data, with the logic that feeds nothing else, are held to the strip along
# that macro's pin edge: the channel of a data pair, the bay between the mask and tag macros, and the bay east of
# the tag macro.
proc bank_of {name} {
  if {[regexp $::bank_pattern $name -> bank]} {
    return $bank
  }
  return ""
}

proc fence_of {name} {
  foreach {pattern macro width} $::bank_fence_rules {
    if {![regexp "^g_bank\\\\?\\\[(\\d)\\\\?\\\]\\.u_bank\\.($pattern)\\\\?\\\[(\\d+)\\\\?\\\]" $name -> bank field bit]} continue
    if {$width} {
      append macro [expr {$bit / $width}]
    }
    return [list $bank $macro]
  }
  return ""
}

# Every load of a cell's outputs in one fence, or none.
proc load_fence {inst members} {
  set fence ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set name [[$load getInst] getName]
      if {![dict exists $members $name]} {
        return ""
      }
      set load_fence [dict get $members $name]
      if {$fence ne "" && $load_fence ne $fence} {
        return ""
      }
      set fence $load_fence
    }
  }
  return $fence
}

set members [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [set fence [fence_of [$inst getName]]] eq ""} continue
  dict set members [$inst getName] $fence
  lappend pending $inst
}
set registers [dict size $members]
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[dict exists $members [$driver getName]] || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
      set fence [load_fence $driver $members]
      if {$fence ne ""} {
        dict set members [$driver getName] $fence
        lappend pending $driver
      }
    }
  }
}

# A macro's strip runs along its pin edge, west in R0 and east when mirrored, over the macro's height. Macros that
# face each other across a channel share one strip.
set core [$block getCoreArea]
set depth [expr {round($data_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set fences [dict create]
set boxes [dict create]
foreach fence [lsort -unique [dict values $members]] {
  lassign $fence bank macro
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] isBlock] && [bank_of [$candidate getName]] eq $bank && [string match "*.u_$macro.*" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "bank fences: no macro $macro in bank $bank"
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set strip [list [$box xMax] [expr {[$box xMax] + $depth}]]
  } else {
    set strip [list [expr {[$box xMin] - $depth}] [$box xMin]]
  }
  lassign $strip west east
  set key [list [expr {max($west, [$core xMin])}] [expr {[$box yMin] - $halo}] [expr {min($east, [$core xMax])}] [expr {[$box yMax] + $halo}]]
  if {![dict exists $boxes $key]} {
    set name bank_fence_[dict size $boxes]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$key
    dict set boxes $key [odb::dbGroup_create $region $name]
  }
  dict set fences $fence [dict get $boxes $key]
}
dict for {name fence} $members {
  [dict get $fences $fence] addInst [$block findInst $name]
}
puts "Bank fences: $registers registers and [expr {[dict size $members] - $registers}] cells of their cones in [dict size $boxes] strips"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Legalization and the later stages place new buffers freely, so the fences go once the cells have places.
dict for {key group} $boxes {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CHECKS
# Endpoints are checked again once the chains are stitched, because the scan inputs are open until then.
check_supplies

save_stage global_place
