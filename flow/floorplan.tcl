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
# Each slice has its data macros at its two edges and in its middle, where two macros meet back to back, and its
# two channels between them. The macros of neighbouring slices meet back to back at the slice boundary.
set db [ord::get_db]
set data_width [expr {[[$db findMaster $data_master] getWidth] / $dbu}]
set tag_width [expr {[[$db findMaster $tag_master] getWidth] / $dbu}]
set tag_height [expr {[[$db findMaster $tag_master] getHeight] / $dbu}]
set data_y [expr {$core_y0 + ceil(($tag_height + $south_gap) / $macro_step_y) * $macro_step_y}]

# MACRO PLACEMENT
# Every macro has its pins on its west edge in R0. The data macros are turned over (MX, or R180 to face east), which
# puts their address, control and clock pins at the south end, next to the tag compare, and their read data at the
# north end, next to the return buses. The mask macro faces the first channel and the tag macro the second, from
# below, turned over too, so that their read data come out at the top.
dict for {bank box} $slice_boxes {
  lassign $box x
  set channel_a [expr {$x + $data_width}]
  set channel_b [expr {$x + 3 * $data_width + $data_channel}]
  set places [list \
    data0 $x $data_y R180 \
    data1 [expr {$channel_a + $data_channel}] $data_y MX \
    data2 [expr {$channel_b - $data_width}] $data_y R180 \
    data3 [expr {$channel_b + $data_channel}] $data_y MX \
    mask $x $core_y0 R180 \
    tag [expr {$channel_b - $tag_width}] $core_y0 R180]
  foreach {role left bottom orientation} $places {
    set location [list [expr {round($left * 1000) / 1000.0}] [expr {$bottom + $flip_shift_y}]]
    place_macro -macro_name [dict get $bank_macros $bank $role] -location $location -orientation $orientation -exact
  }
}
check_macros

save_stage floorplan
