source [file join [file dirname [file normalize [info script]]] load.tcl]

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
check_endpoints

# DIE AND ROWS
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list \
  [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]

# BANK MACROS BY NAME
set bank_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  set name [$inst getName]
  if {![regexp $bank_pattern $name -> bank]} {
    error "macro $name carries no bank number"
  }
  if {$master eq $data_master} {
    if {![regexp $data_pattern $name -> index]} {
      error "data macro $name carries no index"
    }
    set role data$index
  } elseif {$master eq $mask_master} {
    set role mask
  } else {
    set role tag
  }
  if {[dict exists $bank_macros $bank $role]} {
    error "macros $name and [dict get $bank_macros $bank $role] both claim $role of bank $bank"
  }
  dict set bank_macros $bank $role $name
}
set roles {data0 data1 data2 data3 mask tag}
for {set bank 0} {$bank < $slices} {incr bank} {
  foreach role $roles {
    if {![dict exists $bank_macros $bank $role]} {
      error "bank $bank has no $role macro"
    }
  }
}
if {[dict size $bank_macros] != $slices} {
  error "expected $slices banks of macros, found [lsort [dict keys $bank_macros]]"
}

# SLICE GEOMETRY
# The outer slices sit flush with the core edges, so no short rows are left between a macro and the edge.
set db [ord::get_db]
set data_width [expr {[[$db findMaster $data_master] getWidth] / $dbu}]
set tag_height [expr {[[$db findMaster $tag_master] getHeight] / $dbu}]
set pair_width [expr {2 * $data_width + $data_channel}]
set slice_pitch [expr {($core_x1 - $core_x0 - 2 * $pair_width) / ($slices - 1)}]
set data_y [expr {$core_y0 + ceil(($tag_height + $south_gap) / $macro_step_y) * $macro_step_y}]

# MACRO PLACEMENT
# A data pair faces its pins (west edge in R0) across the channel: MY on the left, R0 on the right. The mask macro
# faces the first channel from below, and the tag macro faces the open bay east of it.
for {set bank 0} {$bank < $slices} {incr bank} {
  set x [expr {$core_x0 + $bank * $slice_pitch}]
  set places [list \
    data0 $x $data_y MY \
    data1 [expr {$x + $data_width + $data_channel}] $data_y R0 \
    data2 [expr {$x + $pair_width}] $data_y MY \
    data3 [expr {$x + $pair_width + $data_width + $data_channel}] $data_y R0 \
    mask $x $core_y0 MY \
    tag [expr {$x + $data_width + $data_channel}] $core_y0 MY]
  foreach {role left bottom orientation} $places {
    set location [list [expr {round($left * 1000) / 1000.0}] $bottom]
    place_macro -macro_name [dict get $bank_macros $bank $role] -location $location -orientation $orientation -exact
  }
}
check_macros

save_stage floorplan
