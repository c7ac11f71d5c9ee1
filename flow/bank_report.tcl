source [file join [file dirname [file normalize [info script]]] load.tcl]

# LAYOUT AND PARASITICS
# The final layout is read from its DEF, with its routed wires. Setup is judged at the slow corner alone, so this
# session loads that corner and its own parasitics, read again after the constraints as the final stage does.
set final_dir $::env(FINAL_DIR)
set corners slow
set ::clock_tree_built 1
read_libraries $corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $final_dir/$::env(DESIGN_NAME).def
set spef $final_dir/$::env(DESIGN_NAME)_slow.spef
if {![file exists $spef]} {
  error "no slow corner parasitics $spef"
}
read_corner_spef $spef
read_constraints
read_corner_spef $spef

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(BANK_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}

# SLICES
# A register's place is the slice rectangle that holds its centre, or outside when none does.
set places [concat [dict keys $slice_boxes] outside]
proc place_of {x y} {
  dict for {bank box} $::slice_boxes {
    lassign $box west south east north
    if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
      return $bank
    }
  }
  return outside
}

# BANK CELLS
# Names are compared without the escapes of the DEF (g_bank\[1\]).
set registers [dict create]
set macros [dict create]
for {set bank 0} {$bank < $slices} {incr bank} {
  dict set registers $bank {}
  dict set macros $bank {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_bank\[(\d+)\]\.} $name -> bank] || ![dict exists $registers $bank]} continue
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    dict lappend macros $bank $inst
  } elseif {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC_DFF* $master]} {
    dict lappend registers $bank $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# PLACEMENT
line "final layout $final_dir/$::env(DESIGN_NAME).def"
line "slices (west, south, east, north um): [join [lmap {bank box} $slice_boxes {format "%s: %s" $bank [join $box {, }]}] {; }]"
line ""
line "Registers are the flops named under g_bank\[b\], placed by the centre of their cell."
line [format "%-4s %9s %-31s %-15s %-15s %8s %8s" bank registers "bounding box (um)" "centre (um)" \
  "macros (um)" "dx um" "in slice"]
set spread {}
for {set bank 0} {$bank < $slices} {incr bank} {
  set bank_macros [dict get $macros $bank]
  if {[llength $bank_macros] != 6} {
    error "bank $bank has [llength $bank_macros] macros, not six"
  }
  set macro_x 0.0
  set macro_y 0.0
  foreach inst $bank_macros {
    lassign [centre $inst] x y
    set macro_x [expr {$macro_x + $x / 6.0}]
    set macro_y [expr {$macro_y + $y / 6.0}]
  }

  set bank_registers [dict get $registers $bank]
  set count [llength $bank_registers]
  if {!$count} {
    error "bank $bank has no registers"
  }
  set sum_x 0.0
  set sum_y 0.0
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set where [dict create]
  foreach inst $bank_registers {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    dict incr where [place_of $x $y]
  }
  set own [expr {[dict exists $where $bank] ? [dict get $where $bank] : 0}]
  lappend spread $bank $where
  set centre_x [expr {$sum_x / $count}]
  line [format "%-4d %9d %-31s %-15s %-15s %+8.1f %7.1f%%" $bank $count \
    [format "%.1f %.1f - %.1f %.1f" $x0 $y0 $x1 $y1] [format "%.1f %.1f" $centre_x [expr {$sum_y / $count}]] \
    [format "%.1f %.1f" $macro_x $macro_y] [expr {$centre_x - $macro_x}] [expr {100.0 * $own / $count}]]
}
line ""
line "Registers of each bank by the slice that holds them."
line [format "%-4s %s" bank [join [lmap place $places {format "%7s" $place}] ""]]
foreach {bank where} $spread {
  set counts {}
  foreach place $places {
    lappend counts [format "%7d" [expr {[dict exists $where $place] ? [dict get $where $place] : 0}]]
  }
  line [format "%-4d %s" $bank [join $counts ""]]
}

# MACRO NETS
# The wire of a net is walked path by path, adding the distance between its successive points.
set decoder [odb::dbWireDecoder]
proc routed_length {wire} {
  $::decoder begin $wire
  set length 0
  set last ""
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$::decoder getPoint] : [$::decoder getPoint_ext]}]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  expr {$length / $::dbu}
}

line ""
line "Macro nets are the signal nets with a pin on one of the bank's six macros (clock and supplies left out)."
line "Their length is the routed length in the final DEF: the centre lines of the wire segments, vias not counted."
line "Unused macro outputs have a net of one pin and no wire, and are counted apart."
line [format "%-4s %6s %6s %10s %9s %10s  %s" bank nets unused "total um" "mean um" "longest" \
  "longest net (macro pin)"]
for {set bank 0} {$bank < $slices} {incr bank} {
  set nets [dict create]
  set macro_pins [dict create]
  foreach inst [dict get $macros $bank] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
        dict set macro_pins [$net getName] [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {![dict size $nets]} {
    error "bank $bank has no macro nets"
  }
  set total 0.0
  set longest 0.0
  set longest_name ""
  set unrouted {}
  set unused 0
  dict for {name net} $nets {
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      incr unused
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted $name
      continue
    }
    set length [routed_length $wire]
    set total [expr {$total + $length}]
    if {$length > $longest} {
      set longest $length
      set longest_name "[string map {\\ {}} $name] ([dict get $macro_pins $name])"
    }
  }
  if {[llength $unrouted]} {
    error "bank $bank: [llength $unrouted] macro nets have no routed wire, such as [lindex $unrouted 0]"
  }
  set routed [expr {[dict size $nets] - $unused}]
  line [format "%-4d %6d %6d %10.0f %9.1f %10.1f  %s" $bank $routed $unused $total [expr {$total / $routed}] $longest \
    $longest_name]
}

# SLACK
# The start point of a path is the output pin of its register or macro. A class's start patterns are tried on those
# pins of the bank's registers and macros, and the paths from the cells that match are kept only where path_class
# gives them that class, as in the flow's class tables.
proc class_paths {class bank} {
  set index [lsearch -exact $::path_classes $class]
  if {$index < 0} {
    error "no path class named $class"
  }
  set patterns [lindex $::path_classes [expr {$index + 1}]]
  set cells {}
  foreach inst [concat [dict get $::registers $bank] [dict get $::macros $bank]] {
    set name [string map {\\ {}} [$inst getName]]
    set found 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pattern $patterns {
        if {[string match $pattern $name/[[$iterm getMTerm] getName]]} {
          set found 1
        }
      }
    }
    if {$found} {
      set cell [get_cells -quiet [list $name]]
      if {[llength $cell] != 1} {
        error "the timer finds [llength $cell] cells named $name"
      }
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    error "bank $bank has no start point of the $class class"
  }
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -from $cells -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[path_class [get_full_name $start] [get_full_name $end] [get_property $start is_port] \
        [get_property $end is_port]] eq $class} {
      lappend paths $path_end
    }
  }
  if {![llength $paths]} {
    error "bank $bank has no timed path of the $class class"
  }
  list [llength $cells] $paths
}

line ""
line [format "Worst setup slack at the slow corner, mode func (%s), clk period %.0f ps, one path per endpoint." \
  [file tail $::env(SDC_FILE)] [get_property [get_clocks clk] period]]
line "The worst path is split into its cell levels, ps in cells and on wires, and the distance that its wires cover."
line [format "%-4s %-12s %6s %9s %7s %8s %6s %6s %6s %6s  %s" bank class starts endpoints failing worst \
  levels cells wires um "worst path"]
set classes {"tag compare" "return hop"}
for {set bank 0} {$bank < $slices} {incr bank} {
  foreach class $classes {
    lassign [class_paths $class $bank] starts paths
    set worst ""
    set failing 0
    foreach path_end $paths {
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        incr failing
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    lassign [path_split $worst] levels cell_delay wire_delay distance
    line [format "%-4d %-12s %6d %9d %7d %8.1f %6d %6.0f %6.0f %6.0f  %s -> %s" $bank $class $starts \
      [llength $paths] $failing [get_property $worst slack] $levels $cell_delay $wire_delay $distance \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $report
