source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir synchronizers.tcl]

open_stage spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK OF EACH FLOP
# A clock pin is traced back through buffers and clock gates to its port. Falling-edge flops would form a domain
# of their own.
proc clock_root {net} {
  global roots
  set start $net
  while {![dict exists $roots $net]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      dict set roots $net [[lindex $ports 0] getName]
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
    if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
      error "the clock net [$start getName] does not lead back to a port"
    }
    set net [$input getNet]
  }
  dict set roots $start [dict get $roots $net]
  return [dict get $roots $net]
}

set roots [dict create]
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [string match $spare_prefix* [$inst getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {[string match SDFL* [$master getName]]} {
    append domain " falling"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $x $y $inst]
}
set expected [dict create clk [expr {$scan_chains - $scan_chains_pclk}] pclk $scan_chains_pclk]
foreach domain [dict keys $domains] {
  if {![dict exists $expected $domain]} {
    error "scan flops on $domain have no chains"
  }
}

# CHAIN ENDS
# The first and the last flop of each chain are port registers: scan_in and scan_out carry port budgets in
# functional mode, so these flops must be clocked near the mean arrival like every other port register. Each clk
# chain therefore starts and ends on flops of the ingress queue's data, which are port registers of the write
# interface, stand under the scan pins in the north-west and sit on the queue's balanced gates: the free one nearest
# to its scan_in pin, and the free one nearest to its scan_out pin. The pclk chain ends on APB flops as it is.
proc pin_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc take_nearest {name} {
  lassign [pin_center $name] px py
  set best -1
  set distance 0
  set index 0
  foreach flop $::anchors {
    lassign $flop x y inst
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $d < $distance} {
      set best $index
      set distance $d
    }
    incr index
  }
  if {$best < 0} {
    error "no scan anchor flop is left for $name"
  }
  set inst [lindex $::anchors $best 2]
  set ::anchors [lreplace $::anchors $best $best]
  return $inst
}
set anchors {}
set others {}
foreach flop [dict get $domains clk] {
  if {[string match $scan_anchor_pattern [[lindex $flop 2] getName]]} {
    lappend anchors $flop
  } else {
    lappend others $flop
  }
}
set clk_chains [dict get $expected clk]
set chain_starts {}
set chain_ends {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend chain_starts [take_nearest "scan_in\[$chain\]"]
  lappend chain_ends [take_nearest "scan_out\[$chain\]"]
}
dict set domains clk [concat $others $anchors]

# ORDER BY PLACE
# The other flops are taken along a serpentine of horizontal bands and the path is cut into chains of even
# length. The clk chains come first, then pclk.
set band [expr {round($scan_band * $dbu)}]
set chain_flops {}
set chain_domains {}
foreach domain {clk pclk} {
  set keyed {}
  foreach flop [dict get $domains $domain] {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set path [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [dict get $expected $domain]
  set total [llength $path]
  if {$domain eq "clk"} {
    incr total [expr {2 * $count}]
  }
  if {$total > $count * $scan_chain_limit} {
    error "$total $domain flops do not fit $count chains of $scan_chain_limit"
  }
  set total [llength $path]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set flops [lrange $path $first $last]
    if {$domain eq "clk"} {
      set flops [concat [list [lindex $chain_starts $chain]] $flops [list [lindex $chain_ends $chain]]]
    }
    lappend chain_flops $flops
    lappend chain_domains $domain
  }
}

# STITCH
# The scan flops have QN only, so every stage inverts. The last QN net takes over the scan output port, whose own
# net is left empty once its tie has gone.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

set report [open [file join $reports_dir scan_chains.txt] w]
puts $report [format "%-6s %-5s %6s  %s" chain clock flops "first and last flop"]
set chain 0
foreach flops $chain_flops domain $chain_domains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]]} {
    error "scan_out\[$chain\] is already driven"
  }
  $port connect $previous
  odb::dbNet_destroy $port_net

  puts $report [format "%-6d %-5s %6d  %s %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report

# SYNCHRONIZER STAGES
# Global placement draws a synchronizer's first stage toward the other domain, which drives it. Each first stage is
# moved beside the flop that it feeds, so that the wire between the two stages, which takes from the time to
# resolve, stays short and both stages hang on the same part of their clock's tree. The crossing's wire then runs
# ahead of the first stage, where the crossing's max delay bounds it. The legalizing below settles the places.
foreach inst [$block getInsts] {
  if {![regexp $sync_first_stage [$inst getName]]} continue
  set second [sync_second_stage $inst]
  if {$second eq ""} {
    error "synchronizer first stage [$inst getName] feeds no single flop"
  }
  lassign [$inst getLocation] x0 y0
  lassign [$second getLocation] x y
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x $y
  puts [format "Synchronizer: %s moved %.1f um to %s" [$inst getName] \
    [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}] [$second getName]]
}

# LEGAL PLACEMENT
# The stitched placement is legalized here, so the floorplan check in CI sees every cell on a site. Repair moves
# cells again, and the detailed placement stage legalizes them once more.
detailed_placement

# CHECKS
set longest [tcl::mathfunc::max {*}[lmap flops $chain_flops {llength $flops}]]
puts "Scan chains: $chain stitched, longest $longest flops"
check_supplies
check_endpoints

save_stage scan_stitch
