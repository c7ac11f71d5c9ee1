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

# SCAN WIRE
# Scan wire is counted pin to pin, from each QN pin or scan input port to the SI pin or scan output port that it
# feeds. A QN net also carries the flop's functional loads, so its half-perimeter would overstate the scan wire.
proc pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

proc scan_wire {chains} {
  global block dbu
  set total 0
  set longest 0
  set longest_end 0
  set index 0
  foreach flops $chains {
    set points [list [pin_location [$block findBTerm "scan_in\[$index\]"]]]
    foreach inst $flops {
      lappend points [pin_location [$inst findITerm SI]] [pin_location [$inst findITerm QN]]
    }
    lappend points [pin_location [$block findBTerm "scan_out\[$index\]"]]
    set link 0
    foreach {from to} $points {
      set length [distance $from $to]
      incr total $length
      set longest [expr {max($longest, $length)}]
      if {$link == 1 || $link == [llength $flops] - 1} {
        set longest_end [expr {max($longest_end, $length)}]
      }
      incr link
    }
    incr index
  }
  return [list [expr {$total / $dbu / 1000.0}] [expr {$longest / $dbu}] [expr {$longest_end / $dbu}]]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SUBTREES
# The flops between the chain ends are grouped by leaf net, and the leaves by the clock subtree scan_subtree_levels
# above them. A link within one leaf shares its whole clock path, so the derate and the skew leave it its own margin
# and it needs no hold buffer. Links between leaves far apart in the tree can miss hold at FF, so a chain keeps to
# one subtree as long as it can.
proc clock_ancestors {net levels} {
  set line [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend line $net
  }
  return $line
}

set clock_chains [dict create]
set ancestors [dict create]
set leaves [dict create]
set index 0
foreach flops $chains {
  set clock [expr {$index < $scan_chains - $scan_chains_pclk ? "clk" : "pclk"}]
  dict lappend clock_chains $clock $index
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $ancestors $leaf]} {
      dict set ancestors $leaf [clock_ancestors $leaf $scan_subtree_levels]
      dict lappend subtrees($clock) [lindex [dict get $ancestors $leaf] end] $leaf
    }
    dict lappend leaves $leaf $inst
  }
  incr index
}

# SWEEP
# Every chain starts and ends under the scan pins, so each takes a narrow sector around the centre of the chain
# ends. The flops are sorted by the angle of their subtree, then of their leaf, then their own, and cut into pieces
# of even length. A cut splits one subtree and at most one leaf.
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc angle {point centre} {
  expr {atan2([lindex $point 1] - [lindex $centre 1], [lindex $point 0] - [lindex $centre 0])}
}

set pieces [dict create]
dict for {clock indices} $clock_chains {
  set ends {}
  foreach index $indices {
    lappend ends [lindex $chains $index 0] [lindex $chains $index end]
  }
  set centre($clock) [centroid $ends]
  set keyed {}
  dict for {root root_leaves} $subtrees($clock) {
    set insts [concat {*}[lmap leaf $root_leaves {dict get $leaves $leaf}]]
    set subtree_angle [angle [centroid $insts] $centre($clock)]
    foreach leaf $root_leaves {
      set leaf_angle [angle [centroid [dict get $leaves $leaf]] $centre($clock)]
      foreach inst [dict get $leaves $leaf] {
        lappend keyed [list $subtree_angle $leaf_angle [angle [location $inst] $centre($clock)] $inst]
      }
    }
  }
  set path [lmap item [lsort -real -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] {lindex $item 3}]
  set count [llength $indices]
  set total [llength $path]
  for {set piece 0} {$piece < $count} {incr piece} {
    dict lappend pieces $clock [lrange $path [expr {$piece * $total / $count}] [expr {($piece + 1) * $total / $count - 1}]]
  }
}

# SHORT PATHS
# Items are taken nearest first from the entry, and the path is then shortened by reversing sections of it (2-opt)
# with the entry and the exit held fixed.
proc short_path {items points entry exit} {
  set order {}
  set ordered {}
  set here $entry
  while {[llength $items]} {
    set best 0
    for {set i 1} {$i < [llength $items]} {incr i} {
      if {[distance [lindex $points $i] $here] < [distance [lindex $points $best] $here]} {
        set best $i
      }
    }
    set here [lindex $points $best]
    lappend order [lindex $items $best]
    lappend ordered $here
    set items [lreplace $items $best $best]
    set points [lreplace $points $best $best]
  }

  set points [list $entry {*}$ordered $exit]
  set last [expr {[llength $points] - 2}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set a [lindex $points $i-1]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set d [lindex $points $j+1]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set order [lreplace $order $i-1 $j-1 {*}[lreverse [lrange $order $i-1 $j-1]]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# OUT AND BACK
# The subtrees of a piece are ranked by their distance from the centre. The chain goes out through the odd ranks
# and back through the even ones, so it leaves and returns near the scan pins. Within a subtree the chain takes
# each branch whole, level by level down to the leaves, on a short path towards the next subtree.
proc tree_path {insts entry exit level} {
  if {$level == 0} {
    return [short_path $insts [lmap inst $insts {location $inst}] $entry $exit]
  }
  set groups [dict create]
  foreach inst $insts {
    set line [dict get $::ancestors [[$inst findITerm CLK] getNet]]
    dict lappend groups [lindex $line [expr {min($level, [llength $line]) - 1}]] $inst
  }
  set branches [dict values $groups]
  set branches [short_path $branches [lmap branch $branches {centroid $branch}] $entry $exit]
  set path {}
  set here $entry
  for {set b 0} {$b < [llength $branches]} {incr b} {
    set next [expr {$b + 1 < [llength $branches] ? [centroid [lindex $branches $b+1]] : $exit}]
    set part [tree_path [lindex $branches $b] $here $next [expr {$level - 1}]]
    lappend path {*}$part
    set here [location [lindex $part end]]
  }
  return $path
}

set new_chains [lrepeat [llength $chains] {}]
dict for {clock indices} $clock_chains {
  foreach index $indices flops [dict get $pieces $clock] {
    set groups [dict create]
    foreach inst $flops {
      dict lappend groups [lindex [dict get $ancestors [[$inst findITerm CLK] getNet]] end] $inst
    }
    set ranked [lsort -integer -index 0 [lmap group [dict values $groups] {
      list [distance [centroid $group] $centre($clock)] $group
    }]]
    set out {}
    set back {}
    foreach {odd even} $ranked {
      lappend out [lindex $odd 1]
      if {$even ne ""} {
        set back [linsert $back 0 [lindex $even 1]]
      }
    }
    set visits [concat $out $back]

    set old [lindex $chains $index]
    set chain [list [lindex $old 0]]
    set here [location [lindex $old 0]]
    for {set v 0} {$v < [llength $visits]} {incr v} {
      set exit [expr {$v + 1 < [llength $visits] ? [centroid [lindex $visits $v+1]] : [location [lindex $old end]]}]
      set path [tree_path [lindex $visits $v] $here $exit $scan_subtree_levels]
      lappend chain {*}$path
      set here [location [lindex $path end]]
    }
    lset new_chains $index [lappend chain [lindex $old end]]
  }
}

# RESTITCH
# Every SI pin takes the QN net of the flop before it, and buffers left driving nothing are removed.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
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
lassign [scan_wire $chains] wire_before longest_before end_before
lassign [scan_wire $new_chains] wire_after longest_after end_after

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
puts [format "Scan order: scan wire %.1f mm before, %.1f mm after" $wire_before $wire_after]
puts [format "Scan order: longest link %.0f um before, %.0f um after, from or to a chain end %.0f um before, %.0f um after" \
  $longest_before $longest_after $end_before $end_after]

check_supplies

save_stage scan_order
