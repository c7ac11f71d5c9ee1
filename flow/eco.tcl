source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
open_stage detail_route $corners
set block [ord::get_db_block]
set db [ord::get_db]

# EXTRACTED TIMING
# The parasitics are read once more after the constraints, since a load set later is timed wrongly until then.
read_extracted $results_dir/detail_route.spef
read_constraints
read_corner_spef $results_dir/detail_route.spef
report_corner_timing detail_route

# PLACEMENT BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SIGN-OFF SLEWS
# The router's timer reads the slew at the far end of a long, resistive net at a fraction of what OpenROAD's timer
# reads (71 ps against 310 ps at the BUFx2 of net471 on int-3, which sign-off then failed by 0.7 ps), so repair
# never sees such nets. OpenROAD's timer lists every driver of a pin near its slew limit, and each is sized up
# before the repair.
write_def $results_dir/eco_slews.def
exec env SLEW_DEF=$results_dir/eco_slews.def SLEW_SPEF=$results_dir/detail_route.spef \
  SLEW_LIST=$reports_dir/eco_slews.txt openroad -no_splash -threads 4 -exit $flow_dir/eco_slews.tcl \
  > $reports_dir/eco_slews.log 2>@1
set sized 0
foreach line [split [string trim [read [set channel [open $reports_dir/eco_slews.txt]]]] "\n"] {
  if {$line eq ""} continue
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco slews: no instance $name"
  }
  if {[$inst isDoNotTouch]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> base drive fast suffix]} continue
  foreach bigger {2 3 4 5 6 8 10 12 16} {
    if {$bigger <= $drive} continue
    set candidate [$db findMaster $base$bigger$fast$suffix]
    if {$candidate eq "NULL"} {
      set candidate [$db findMaster ${base}${bigger}f$suffix]
    }
    if {$candidate ne "NULL"} {
      $inst swapMaster $candidate
      incr sized
      break
    }
  }
}
close $channel
puts "ECO: $sized drivers sized up for their slew"

# REPAIR
# The fillers leave so that new and larger cells find room. Repairs run inside an incremental global route session,
# which reroutes only what they touch.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $dont_use_cells

# Cells that the repair left alone are locked, so that legalization moves only the new and the resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires, and the router lays them again from the new guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

filler_placement $filler_masters
global_connect
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

check_macros
check_supplies

read_extracted $results_dir/eco.spef
report_corner_timing eco
report_design_area

save_stage eco
