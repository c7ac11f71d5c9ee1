set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir pin_order.tcl]
source [file join $flow_dir synchronizers.tcl]

# TARGETS
# From the specification (sections Physical requirements and Targets) and the plan (section Floorplan). The outline
# is set from 50% utilization at RTL freeze, and scan, buffers, the clock tree and hold repair take it up to 60%.
set aspect_target 2.0                  ;# die width over height, long edge north
set utilization_range {40.0 60.0}
set top_signal_target M7
set top_supply_target M9
set chain_targets {clk 63 pclk 1}
set chain_length_target 450
set slice_share_target 90.0            ;# % of each bank's registers inside the bank's own slice
set sync_distance_target 10.0          ;# um between the centres of a synchronizer's two stages

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - $aspect_target) > 0.01} {
  fail [format "die is %.1f by %.1f um, not %g:1 with the long edge north" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect_target]
}
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
lassign $utilization_range lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization is %.1f%%, outside %g to %g%%" $utilization $lowest $highest]
}
puts [format "utilization %.1f%%" $utilization]

# KEEP-OUTS
# No cell may stand inside a macro or its halo, or in a placement blockage. Keep-outs are filed by 10 um columns,
# so each cell meets only those near it.
set halo [expr {round($macro_halo * $dbu)}]
set column [expr {round(10 * $dbu)}]
set keepouts [dict create]
proc file_keepout {x0 y0 x1 y1 owner} {
  for {set i [expr {$x0 / $::column}]} {$i <= $x1 / $::column} {incr i} {
    dict lappend ::keepouts $i [list $x0 $y0 $x1 $y1 $owner]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  file_keepout [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  file_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] "a placement blockage"
}
set intruders 0
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set near {}
  foreach i [lsort -unique [list [expr {[$box xMin] / $column}] [expr {[$box xMax] / $column}]]] {
    if {[dict exists $keepouts $i]} {
      lappend near {*}[dict get $keepouts $i]
    }
  }
  foreach keepout [lsort -unique $near] {
    lassign $keepout x0 y0 x1 y1 owner
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 10} {
        fail "[$inst getName] stands inside the keep-out of $owner"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells stand inside keep-outs"
}
if {$unplaced} {
  fail "$unplaced cells are not placed"
}

# PIN SIDES AND ORDER
set bits [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index]} {
    dict lappend bits $base [list $index $bterm]
  } else {
    dict lappend bits [$bterm getName] [list 0 $bterm]
  }
}
foreach {edge ports layers} [list north $north_ports $north_pin_layers west $west_ports $west_pin_layers] {
  set previous ""
  foreach port $ports {
    if {![dict exists $bits $port]} {
      fail "port $port of the pin order is missing"
      continue
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
      set bterm [lindex $bit 1]
      set name [$bterm getName]
      if {![llength [$bterm getBPins]]} {
        fail "$name is not placed"
        continue
      }
      set box [$bterm getBBox]
      set pin_layers [lsort -unique [lmap shape [[lindex [$bterm getBPins] 0] getBoxes] {[$shape getTechLayer] getName}]]
      if {$edge eq "north"} {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set position [expr {-([$box yMin] + [$box yMax]) / 2}]
      }
      if {!$on_edge} {
        fail "$name is not on the $edge edge"
      }
      if {[llength $pin_layers] != 1 || $pin_layers ni $layers} {
        fail "$name is on $pin_layers, not on one of $layers"
      }
      if {$previous ne "" && $position <= [lindex $previous 0]} {
        fail "$name is out of order after [lindex $previous 1] on the $edge edge"
      }
      set previous [list $position $name]
    }
    dict unset bits $port
  }
}
if {[dict size $bits]} {
  fail "ports outside the pin order: [dict keys $bits]"
}

# MACRO ORIENTATION
# The signal pins of each macro must face a channel: for a data macro, another data macro that faces back across
# the data channel, and for the others, a strip of the same width free of macros inside the core.
set channel [expr {round($data_channel * $dbu)}]
set tolerance [expr {round(0.1 * $dbu)}]
set faces [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  dict set faces $inst [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}
foreach inst $macros {
  set box [$inst getBBox]
  set face [dict get $faces $inst]
  switch $face {
    west { set strip [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]] }
    east { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]] }
    south { set strip [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]] }
    north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]] }
  }
  lassign $strip x0 y0 x1 y1
  set partner ""
  set blocked ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      set blocked [$other getName]
    }
    set opposite [dict get {west east east west south north north south} $face]
    set across [expr {$face eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
    if {$face in {west east} && [dict get $faces $other] eq $opposite && abs($across - $channel) <= $tolerance &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set partner [$other getName]
    }
  }
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $data_master} {
    if {$partner eq ""} {
      fail "data macro $name faces $face with no data macro facing back across $data_channel um"
    }
  } elseif {$blocked ne ""} {
    fail "macro $name faces $face into $blocked"
  } elseif {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "macro $name faces $face out of the core"
  }
}

# MACRO PINS ON TRACKS
# A macro pin whose centre lies between the tracks of its layer has no access point for the router. Turned over,
# the macros' M4 pins fall midway between tracks unless the macro is shifted by half a pitch.
set off_track 0
set pins_seen 0
set track_sets [dict create]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set name [$layer getName]
    if {![dict exists $track_sets $name]} {
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        fail "no tracks on $name for the pins of macro [$inst getName]"
        dict set track_sets $name {}
        continue
      }
      set tracks [dict create]
      foreach y [$grid getGridY] {
        dict set tracks $y 1
      }
      dict set track_sets $name $tracks
    }
    set box [$iterm getBBox]
    incr pins_seen
    if {![dict exists [dict get $track_sets $name] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      if {[incr off_track] <= 5} {
        fail "pin [[$iterm getMTerm] getName] of macro [$inst getName] lies between the $name tracks"
      }
    }
  }
}
if {$off_track > 5} {
  fail "[expr {$off_track - 5}] more macro pins lie between tracks"
}
puts "macro pins on tracks: [expr {$pins_seen - $off_track}] of $pins_seen"

# REGISTERS IN SLICE
# A register counts by the centre of its cell, and its bank by the unit in its name.
set in_slice [dict create]
set bank_registers [dict create]
foreach inst $cells {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  if {![regexp {^g_bank\\?\[(\d)\\?\]\.} [$inst getName] -> bank]} continue
  dict incr bank_registers $bank
  lassign [dict get $slice_boxes $bank] west south east north
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
    dict incr in_slice $bank
  }
}
dict for {bank box} $slice_boxes {
  if {![dict exists $bank_registers $bank]} {
    fail "bank $bank has no registers"
    continue
  }
  set total [dict get $bank_registers $bank]
  set inside [expr {[dict exists $in_slice $bank] ? [dict get $in_slice $bank] : 0}]
  set share [expr {100.0 * $inside / $total}]
  set line [format "bank %s: %d of %d registers (%.1f%%) inside slice %s" $bank $inside $total $share $bank]
  if {$share < $slice_share_target} {
    fail "$line, under $slice_share_target%"
  } else {
    puts $line
  }
}

# SYNCHRONIZER STAGES
# Each first stage must stand beside the flop that it feeds, so that the wire between them stays short.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set sync_stages 0
foreach inst [$block getInsts] {
  if {![regexp $sync_first_stage [$inst getName]]} continue
  incr sync_stages
  set second [sync_second_stage $inst]
  if {$second eq ""} {
    fail "synchronizer first stage [$inst getName] feeds no single flop"
    continue
  }
  lassign [center $inst] x0 y0
  lassign [center $second] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > $sync_distance_target} {
    fail [format "synchronizer stages %s and %s stand %.1f um apart, over %g um" [$inst getName] \
      [$second getName] $distance $sync_distance_target]
  }
}
if {!$sync_stages} {
  fail "no synchronizer first stage matches $sync_first_stage"
}
puts "synchronizers: $sync_stages first stages checked"

# SCAN CHAINS
# Chains are followed from scan_in to scan_out through the buffers and inverters that repair may have added.
proc clock_port {net} {
  set start $net
  while {![dict exists $::ports $net]} {
    if {[llength [$net getBTerms]]} {
      dict set ::ports $net [[lindex [$net getBTerms] 0] getName]
      break
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      dict set ::ports $net "no port"
      break
    }
    set net [$input getNet]
  }
  dict set ::ports $start [dict get $::ports $net]
  return [dict get $::ports $net]
}

# A cell with one input and one output is a buffer or an inverter, whatever its name.
proc repeater_output {inst} {
  set inputs 0
  set output "NULL"
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { set output [$inst getITerm $mterm] }
    }
  }
  expr {$inputs == 1 ? $output : "NULL"}
}

proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
        continue
      }
      set output [repeater_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

if {$scan_chain_limit > $chain_length_target} {
  fail "the flow allows chains of $scan_chain_limit flops, over $chain_length_target"
}
if {[list clk [expr {$scan_chains - $scan_chains_pclk}] pclk $scan_chains_pclk] ne $chain_targets} {
  fail "the flow stitches $scan_chains chains with $scan_chains_pclk on pclk, not $chain_targets"
}

# Unused spare flops belong to no chain, so they are counted apart. A spare flop that a metal-only fix has taken
# into use (its D off the tie nets) joins a chain like any register.
proc unused_spare {inst} {
  if {![string match $::spare_prefix* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  return [expr {$net eq "NULL" || [regexp "^$::spare_prefix\\d+_(low|high)\$" [$net getName]]}]
}
set ports [dict create]
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    if {[unused_spare $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chained 0
set counts [dict create]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set clocks {}
  set end ""
  while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
    set flop [lindex $loads 0]
    incr length
    if {$length > $scan_flops} break
    if {[regexp $sync_first_stage [$flop getName]]} {
      fail "chain $chain holds the synchronizer first stage [$flop getName]"
    }
    if {[unused_spare $flop]} {
      fail "chain $chain holds the unused spare flop [$flop getName]"
    }
    lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {$loads ne [list "scan_out\[$chain\]"]} {
    fail "chain $chain ends on [expr {[llength $loads] ? [lmap load $loads {expr {[string match scan_out* $load] ? $load : [$load getName]}}] : {nothing}}] after $length flops"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    fail "chain $chain mixes clocks: $clocks"
  } elseif {[llength $clocks] == 1} {
    dict incr counts $clocks
  }
  if {$length > $chain_length_target} {
    fail "chain $chain holds $length flops, over $chain_length_target"
  }
  incr chained $length
  incr chain
}
if {$counts ne $chain_targets} {
  fail "chains by clock are $counts, not $chain_targets"
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of the $scan_flops scan flops"
}
puts "scan: $chain chains ($counts), $chained of $scan_flops scan flops, $spare_flops unused spare flops left out"

# ROUTING LAYERS
# The flow's signal range must end at or below the target, and no signal pin or wire may lie above it.
set top_level [[$tech findLayer $top_signal_target] getRoutingLevel]
set flow_top [lindex [split $signal_layers -] end]
if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
  fail "the flow routes signals up to $flow_top, above $top_signal_target"
}
if {$supply_pin_layer ne $top_supply_target} {
  fail "the supply pins are on $supply_pin_layer, not $top_supply_target"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$shape getTechLayer] getName] ne $top_supply_target} {
          fail "supply pin [$bterm getName] is on [[$shape getTechLayer] getName]"
        }
      } elseif {$level > $top_level} {
        fail "pin [$bterm getName] is on [[$shape getTechLayer] getName], above $top_signal_target"
      }
    }
  }
}
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_nets
      break
    }
  }
}
if {$high_nets} {
  fail "$high_nets signal nets are routed above $top_signal_target"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
