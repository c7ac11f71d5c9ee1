source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage scan_swap
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# BANK SLICES
# Left alone, the placer draws each bank's registers towards the shared units in the middle of the die, into the
# slice of a neighbour or the north strip. For global placement each bank's unit is held to its slice: the cells
# named under the unit, and every cell whose loads all lie in that unit or on its macros. Synthesis keeps the
# names of the flops only, so the unit's gates are found through their loads. The placer closes a region to all
# other cells, so the slices stop short of the north edge and leave the north strip to the shared units.
proc bank_of {name} {
  if {[regexp {^g_bank\\?\[(\d)\\?\]\.} $name -> bank]} {
    return $bank
  }
  return ""
}

# The one bank that every load of a cell's outputs belongs to, or none.
proc load_bank {inst} {
  set bank ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      set name [$load_inst getName]
      if {[dict exists $::members $name]} {
        set load_bank [dict get $::members $name]
      } elseif {[[$load_inst getMaster] isBlock]} {
        set load_bank [bank_of $name]
      } else {
        return ""
      }
      if {$load_bank eq "" || ($bank ne "" && $load_bank ne $bank)} {
        return ""
      }
      set bank $load_bank
    }
  }
  return $bank
}

set members [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [set bank [bank_of [$inst getName]]] eq ""} continue
  dict set members [$inst getName] $bank
  lappend pending $inst
}
set named [dict size $members]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[dict exists $members [$driver getName]] || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
      set bank [load_bank $driver]
      if {$bank ne ""} {
        dict set members [$driver getName] $bank
        lappend pending $driver
      }
    }
  }
}

set groups [dict create]
dict for {bank box} $slice_boxes {
  set region [odb::dbRegion_create $block bank_slice_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap edge $box {expr {round($edge * $dbu)}}]
  dict set groups $bank [odb::dbGroup_create $region bank_slice_$bank]
}
set counts [dict create]
dict for {name bank} $members {
  [dict get $groups $bank] addInst [$block findInst $name]
  dict incr counts $bank
}
puts "Bank slices: $named cells named under the banks and [expr {[dict size $members] - $named}] cells of their cones;\
  [join [lmap bank [dict keys $groups] {format "bank %s %d" $bank [dict get $counts $bank]}] {, }]"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Legalization and the later stages place new buffers freely, so the slices go once the cells have places.
dict for {bank group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CHECKS
# Endpoints are checked again once the chains are stitched, because the scan inputs are open until then.
check_supplies

save_stage global_place
