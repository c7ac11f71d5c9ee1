source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
open_stage cts $corners

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CHAINS AS STITCHED
# A chain is followed from its scan input port through port and repair buffers to the first SI pin, then from each
# flop's QN net to the next SI pin. Repair also buffers with pairs of inverters, which the walk passes too. The first and the last flop of each chain stay where they are, since they are
# the port registers under the scan pins.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[[$inst getMaster] getName] in $::scan_path_cells} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_path_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      lappend scan_path_cells [$master getName]
    }
  }
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set flops {}
  set loads [scan_loads [$port getNet]]
  while {[llength $loads]} {
    if {[llength $loads] != 1} {
      error "scan chain $chain branches after [llength $flops] flops"
    }
    set inst [lindex $loads 0]
    lappend flops $inst
    if {[llength $flops] > 2 * $scan_chain_limit} {
      error "scan chain $chain does not end"
    }
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  lappend chains $flops
}

# CLOCK TREE ORDER
# The flops between the chain ends are taken in the order of a walk down each clock tree: at every clock net the
# flops that it clocks come first, each the nearest to the last one taken, and then the nets below it, the nearest
# driver first. Neighbours on a chain then share their leaf, or else the most of the tree that two leaves can share,
# and the clock path common to both is free of on-chip variation in hold checks.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc walk_tree {net} {
  global order here
  set flops {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::to_order $inst]} {
      lappend flops $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend below [list $inst [$output getNet]]
      }
    }
  }
  while {[llength $flops]} {
    set best 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[distance [location [lindex $flops $i]] $here] < [distance [location [lindex $flops $best]] $here]} {
        set best $i
      }
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order([dict get $::to_order $inst]) $inst
    set here [location $inst]
  }
  while {[llength $below]} {
    set best 0
    for {set i 1} {$i < [llength $below]} {incr i} {
      if {[distance [location [lindex $below $i 0]] $here] < [distance [location [lindex $below $best 0]] $here]} {
        set best $i
      }
    }
    set net [lindex $below $best 1]
    set below [lreplace $below $best $best]
    walk_tree $net
  }
}

# The clk chains come first and the pclk chains last, as they were stitched.
set to_order [dict create]
set clock_chains [dict create]
set index 0
foreach flops $chains {
  set clock [expr {$index < $scan_chains - $scan_chains_pclk ? "clk" : "pclk"}]
  dict lappend clock_chains $clock $index
  foreach inst [lrange $flops 1 end-1] {
    dict set to_order $inst $clock
  }
  incr index
}

foreach clock [dict keys $clock_chains] {
  set order($clock) {}
  set here [location [lindex $chains [lindex [dict get $clock_chains $clock] 0] 0]]
  walk_tree [[$block findBTerm $clock] getNet]
  set expected [llength [lsearch -all -exact [dict values $to_order] $clock]]
  if {[llength $order($clock)] != $expected} {
    error "the $clock tree reaches [llength $order($clock)] of its $expected scan flops"
  }
}

# RESTITCH
# The walk is cut into pieces of even length, one for each chain of the clock, between the chain's own ends. Every
# SI pin then takes the QN net of the flop before it, and buffers left driving nothing are removed.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

set new_chains [lrepeat [llength $chains] {}]
dict for {clock indices} $clock_chains {
  set path $order($clock)
  set count [llength $indices]
  set total [llength $path]
  set piece 0
  foreach index $indices {
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    set old [lindex $chains $index]
    lset new_chains $index [concat [list [lindex $old 0]] [lrange $path $first $last] [list [lindex $old end]]]
    incr piece
  }
}

set relinked 0
set orphans {}
foreach flops $new_chains {
  if {[llength $flops] > $scan_chain_limit} {
    error "a scan chain would hold [llength $flops] flops, over $scan_chain_limit"
  }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set pin [[lindex $flops $i] findITerm SI]
    set net [output_net [lindex $flops $i-1]]
    if {[$pin getNet] eq $net} continue
    lappend orphans [$pin getNet]
    $pin disconnect
    $pin connect $net
    incr relinked
  }
}

# Only the buffers and inverters that fed the old links are taken out, from the old SI nets upwards.
set removed 0
while {[llength $orphans]} {
  set orphans [lassign $orphans net]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $scan_path_cells || [$inst isDoNotTouch]} continue
    set input [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL"} {
      lappend orphans $input
    }
  }
  odb::dbNet_destroy $net
}

# LEAVES SHARED
# Links whose two flops hang on one leaf net, before and after.
proc shared_links {chains} {
  set shared 0
  set links 0
  foreach flops $chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
      incr links
      if {[[[lindex $flops $i] findITerm CLK] getNet] eq [[[lindex $flops $i-1] findITerm CLK] getNet]} {
        incr shared
      }
    }
  }
  return [list $shared $links]
}
lassign [shared_links $chains] shared_before links
lassign [shared_links $new_chains] shared_after links

set report [open [file join $reports_dir scan_chains.txt] w]
puts $report [format "%-6s %-5s %6s  %s" chain clock flops "first and last flop"]
set index 0
foreach flops $new_chains {
  set clock [expr {[lsearch -exact [dict get $clock_chains pclk] $index] >= 0 ? "pclk" : "clk"}]
  puts $report [format "%-6d %-5s %6d  %s %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report

set longest [tcl::mathfunc::max {*}[lmap flops $new_chains {llength $flops}]]
puts "Scan order: $relinked scan inputs relinked, $removed buffers removed, longest chain $longest flops"
puts "Scan order: $shared_before of $links links on one leaf net before, $shared_after after"

check_supplies

save_stage scan_order
