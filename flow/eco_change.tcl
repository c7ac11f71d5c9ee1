source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
open_stage release $corners
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $::env(ECO_CELLS)
set log [open $reports_dir/eco_change.txt w]

# START
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
read_constraints
read_corner_spef $::env(ECO_BASE_SPEF)
report_corner_timing eco_start

# The fillers make room for the new cells and come back around them. Every edit falls inside one incremental
# global route, which lays new guides for the nets that change.
remove_fillers
global_route -start_incremental

# NEW NETS AND CELLS
# The registers become scan flops like every other, and the combinational cells keep the masters that synthesis
# gave them.
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the database"
  }
  return $net
}
set added {}
set released {}
foreach register $eco_registers {
  lassign $register name master pins
  if {![regexp {^(DFF\w+x\d)_(ASAP7_75t_\w+)$} $master -> kind flavor] || ![dict exists $scan_flop_map $kind]} {
    error "ECO: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $kind]_$flavor] $name]
  foreach {pin net} $pins {
    if {$net ne ""} {
      [$inst findITerm $pin] connect [net_named $net]
    }
  }
  lappend added $inst
}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [net_named $net]
  }
  lappend added $inst
}
# Released cells of the same function are wired into the new logic where they stand, and the rest are removed.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
set rewired {}
foreach cell $eco_rewired {
  lassign $cell name master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "ECO: no $master $name to rewire"
  }
  lappend released {*}[signal_nets $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [net_named $net]
  }
  lappend rewired $inst
}
set removed_names {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name to remove"
  }
  lappend released {*}[signal_nets $inst]
  lappend removed_names $name
  odb::dbInst_destroy $inst
}
foreach change $eco_reconnect {
  lassign $change name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_named $net]
  lappend released $old
  puts $log "reconnected: $name/$pin from [$old getName] to $net"
}

# PLACES
# Each new cell goes to the middle of the placed pins that it joins, new cells counting once they have a place, and
# legalization then finds it free sites nearby.
proc joined_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $placed [$neighbour getName]]} {
        lappend points [dict get $placed [$neighbour getName]]
      }
    }
  }
  return $points
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $added
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set points [joined_points $inst $placed]
    if {![llength $points]} {
      lappend next $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
  if {[llength $next] == [llength $waiting]} {
    error "ECO: [llength $next] new cells join no placed cell"
  }
  set waiting $next
}

# CLOCK
# A new register takes the leaf net of the nearest register on the free-running clk tree, which serves its
# neighbours already. Gated leaves and the pclk tree are left out.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "gated"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc nearest_flops {inst count} {
  lassign [$inst getLocation] x y
  set flops {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || [[$other getMaster] findMTerm SI] eq "NULL"} continue
    if {[lsearch -exact $::added $other] >= 0} continue
    lassign [$other getLocation] ox oy
    lappend flops [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  return [lrange [lsort -integer -index 0 $flops] 0 [expr {$count - 1}]]
}

set scan_enable_pin SE
foreach inst $added {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set leaf ""
  foreach candidate [nearest_flops $inst 200] {
    lassign $candidate distance flop
    set net [[$flop findITerm CLK] getNet]
    if {[clock_source $net] eq "clk"} {
      set leaf $net
      set neighbour $flop
      break
    }
  }
  if {$leaf eq ""} {
    error "ECO: no free-running clk leaf near [$inst getName]"
  }
  [$inst findITerm CLK] connect $leaf
  puts $log [format "clock: %s on leaf net %s of %s, %.1f um away" [$inst getName] [$leaf getName] \
    [$neighbour getName] [expr {[lindex $candidate 0] / $dbu}]]
}

# SCAN CHAIN
# A new register joins the chain between a flop on its clock leaf and the flop that this one feeds, so the chain
# gains one flop and one short hop. The chain is found by following the scan path to its scan_out port.
proc scan_successor {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $other]
      }
      set master [$other getMaster]
      if {[$iterm isInputSignal] && [$master findMTerm SI] eq "NULL" && [llength [$other getITerms]] <= 4} {
        set output [$other findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return {}
}
proc chain_end {inst} {
  for {set step 0} {$step < 1000} {incr step} {
    lassign [scan_successor $inst] kind next
    if {$kind eq "port"} {
      return $next
    }
    if {$kind ne "flop"} {
      error "ECO: the scan path after [$inst getName] ends nowhere"
    }
    set inst $next
  }
  error "ECO: the scan path after [$inst getName] does not end"
}

set chain_lengths [dict create]
set report_lines [split [string trim [read [set channel [open $::env(ECO_CHAINS_IN)]]]] "\n"]
close $channel
foreach line $report_lines {
  if {[regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> chain length]} {
    dict set chain_lengths $chain $length
  }
}
foreach inst $added {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set leaf [[$inst findITerm CLK] getNet]
  set host ""
  foreach candidate [nearest_flops $inst 200] {
    set flop [lindex $candidate 1]
    if {[[$flop findITerm CLK] getNet] ne $leaf} continue
    lassign [scan_successor $flop] kind next
    if {$kind ne "flop" || [[$flop findITerm QN] getNet] ne [[$next findITerm SI] getNet]} continue
    set host $flop
    break
  }
  if {$host eq ""} {
    error "ECO: no flop on the clock leaf of [$inst getName] feeds the next flop of its chain directly"
  }
  set end [chain_end $host]
  regexp {\[(\d+)\]} $end -> chain
  set length [expr {[dict get $chain_lengths $chain] + 1}]
  if {$length > $scan_chain_limit} {
    error "ECO: chain $chain would hold $length flops, over $scan_chain_limit"
  }
  dict set chain_lengths $chain $length
  set hop [[$host findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $hop
  [$inst findITerm SE] connect [[$host findITerm SE] getNet]
  puts $log "scan: [$inst getName] on chain $chain between [$host getName] and [$next getName], $length flops"
}
set chains [open $reports_dir/scan_chains.txt w]
foreach line $report_lines {
  if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(\s.*)$} $line -> chain gap length rest]} {
    set line [format "%-6s %-8s %4d %s" $chain [string trim $gap] [dict get $chain_lengths $chain] [string trim $rest]]
  }
  puts $chains $line
}
close $chains

# LEGAL PLACES
# Every start cell is locked, so that legalization moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $log [format "cell: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# TOUCHED NETS
# Every net with a new or changed pin loses its wires, and the router lays it again. A net left with no pin goes.
set touched [dict create]
foreach inst [concat $added $rewired] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set emptied {}
foreach net [lsort -unique $released] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend emptied [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  dict set touched [$net getName] $net
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts $log "moved: $name"
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $log "rerouted: [$net getName]"
}
foreach inst $rewired {
  puts $log "rewired: [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_names {
  puts $log "removed: $name"
}
foreach name $emptied {
  puts $log "net removed: $name"
}
puts $log "summary: [llength $added] cells added, [llength $rewired] rewired, [llength $removed_names] removed,\
  $moved start cells moved, [dict size $touched] nets rerouted"
close $log
puts "ECO: [llength $added] cells added, $moved start cells moved, [dict size $touched] nets to route again"
if {$moved} {
  error "ECO: $moved start cells moved"
}

# ROUTING
filler_placement $filler_masters
global_connect
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_change_drc.rpt -droute_end_iter $route_iterations -verbose 1

check_macros
check_supplies

read_extracted $results_dir/eco.spef
report_corner_timing eco
report_design_area

save_stage eco
