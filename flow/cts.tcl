source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir clock_report.tcl]

open_stage detail_place $corners
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers. Their clock pins
# leave the net for the build and join the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams $inst
  $pin disconnect
}

# The spare flops leave the tree build too, and take the nearest leaf of the free tree once it stands.
set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp "^$spare_prefix\\d+_flop_\\d+\$" [$inst getName]]} continue
  $inst setDoNotTouch 0
  [$inst findITerm CLK] disconnect
  lappend spare_flops $inst
}

# SLICES
# Each bank slice spans the macros of its bank, and its branch of the tree leaves the trunk above their middle.
set spans [dict create]
foreach inst $srams {
  regexp $bank_pattern [$inst getName] -> bank
  set box [$inst getBBox]
  if {[dict exists $spans $bank]} {
    lassign [dict get $spans $bank] left right
    dict set spans $bank [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
  } else {
    dict set spans $bank [list [$box xMin] [$box xMax]]
  }
}
set centers {}
foreach bank [lsort -integer [dict keys $spans]] {
  lassign [dict get $spans $bank] left right
  lappend centers [expr {($left + $right) / 2.0 / $dbu}]
}

# The trunk runs along the middle of the north strip, between the data macros and the north edge.
set macro_top 0
foreach inst $srams {
  set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
set trunk_y [expr {($macro_top + [$core yMax]) / 2.0 / $dbu}]

# TRUNK
# The trunk's wires are the longest of the tree, so its buffers are the kit's strongest.
set buffer_master [$db findMaster $clock_buffer]
set trunk_master [$db findMaster $trunk_buffer]
set tree_masters [list $buffer_master $trunk_master]
set trunk_cells {}
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# The clock is buffered at the west edge and carried to the trunk's midpoint by repeaters.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set root_x [expr {([lindex $centers 0] + [lindex $centers end]) / 2.0}]
set feed_x [expr {[$core xMin] / $dbu}]
set repeaters [expr {int(ceil(($root_x - $feed_x) / $trunk_repeat))}]
set net $clock_net
for {set i 0} {$i < $repeaters} {incr i} {
  set net [trunk_buffer clock_feed_$i [expr {$feed_x + $i * ($root_x - $feed_x) / $repeaters}] $trunk_y $net]
}
set net [trunk_buffer clock_trunk $root_x $trunk_y $net]

# The trunk splits in halves until each slice has a branch of its own, so every slice sees the same depth and length.
# A branch longer than the limit gets a repeater at its middle, on both halves alike.
proc split_trunk {net from_x centers} {
  if {[llength $centers] == 1} {
    set slice [lsearch -exact $::centers [lindex $centers 0]]
    return [list [trunk_buffer clock_slice_$slice [lindex $centers 0] $::trunk_y $net]]
  }
  set half [expr {[llength $centers] / 2}]
  set nets {}
  foreach part [list [lrange $centers 0 $half-1] [lrange $centers $half end]] {
    if {[llength $part] == 1} {
      lappend nets {*}[split_trunk $net $from_x $part]
      continue
    }
    set first [lsearch -exact $::centers [lindex $part 0]]
    set last [lsearch -exact $::centers [lindex $part end]]
    set x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set input $net
    if {abs($x - $from_x) > $::trunk_branch_repeat} {
      set input [trunk_buffer clock_branch_${first}_$last [expr {($x + $from_x) / 2.0}] $::trunk_y $net]
    }
    lappend nets {*}[split_trunk [trunk_buffer clock_slices_${first}_$last $x $::trunk_y $input] $x $part]
  }
  return $nets
}
set taps [split_trunk $net $root_x $centers]

# PORT BRANCH
# The registers on port paths that no clock gate serves leave the slices for a branch of their own, which starts
# at the trunk's root and is delayed after the tree is built until it meets the mean arrival of all registers.
set port_pins [port_register_pins]
set port_sinks {}
set is_port [dict create]
foreach name $port_pins {
  dict set is_port $name 1
}
foreach sink $sinks {
  if {[dict exists $is_port [get_full_name [sta::db_to_sta_pin $sink]]]} {
    lappend port_sinks $sink
  }
}
set port_x 0.0
set port_y 0.0
foreach sink $port_sinks {
  lassign [$sink getAvgXY] found x y
  set port_x [expr {$port_x + $x / $dbu / [llength $port_sinks]}]
  set port_y [expr {$port_y + $y / $dbu / [llength $port_sinks]}]
}
set port_net [trunk_buffer clock_port $port_x $port_y $net]
foreach sink $port_sinks {
  $sink disconnect
  $sink connect $port_net
}
lappend taps $port_net
set slice_sinks {}
foreach sink $sinks {
  if {$sink ni $port_sinks} {
    lappend slice_sinks $sink
  }
}
set sinks $slice_sinks
puts "Port branch: [llength $port_sinks] ungated port registers from the trunk root, buffer at [format {%.1f %.1f} $port_x $port_y] um"

# Every other sink of the port net moves to the branch of the slice that holds it.
foreach sink $sinks {
  lassign [$sink getAvgXY] found x y
  set best 0
  for {set i 1} {$i < [llength $centers]} {incr i} {
    if {abs($x / $dbu - [lindex $centers $i]) < abs($x / $dbu - [lindex $centers $best])} {
      set best $i
    }
  }
  $sink disconnect
  $sink connect [lindex $taps $best]
}

# The trunk is legalized, then fixed and kept out of the tree builder's hands. The slice nets stay free, since
# the builder grows each slice's tree from them and balances the slices against each other.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  if {[$inst getName] eq "clock_port"} continue
  set_dont_touch [get_cells [$inst getName]]
  set output [[$inst findITerm Y] getNet]
  if {$output ni $taps} {
    set_dont_touch [get_nets [$output getName]]
  }
}
set_dont_touch [get_nets [$clock_net getName]]
puts "Clock trunk: [llength $trunk_cells] buffers at y $trunk_y um, slices at [join [lmap x $centers {format %.1f $x}] {, }] um"

# TREE
# The builder holds every pin of the tree to the clock-path slew limit. It is given a tighter limit than the
# constraints' for the build, because routed clock nets come out slower than their estimate, and the constraints'
# own limit returns when they are read again.
set_max_transition -clock_path $clock_path_aim [all_clocks]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_slew $clock_slew -max_skew $clock_skew

# CLOCK GATE SIZES
# A driver takes the next master of its list while the worst slew at its loads is over the aim.
proc size_for_slew {inst net masters index} {
  set steps 0
  while {$index < [llength $masters] - 1} {
    set worst 0.0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $load] slew_max])}]
      }
    }
    if {$worst <= $::clock_path_aim} break
    incr index
    $inst swapMaster [$::db findMaster [lindex $masters $index]]
    estimate_parasitics -placement
    incr steps
  }
  return $steps
}

# A gate whose own output edge is over the aim takes the next size up, so that the nets below it start sharp.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
estimate_parasitics -placement
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx\d)_(ASAP7_75t_\w+)$} $master -> size flavor]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set masters [lmap gate $gate_sizes {string cat $gate _ $flavor}]
  incr resized [size_for_slew $inst $output $masters [lsearch -exact $gate_sizes $size]]
}
puts "Clock gates: $resized size steps up for the slew at their loads"

# SRAM BRANCHES
# Each SRAM gets a branch of its own, fed from one of the tree buffers between the trunk and the leaf nearest to
# its clock pin. The feed is chosen so that the SRAM is clocked ahead of its bank's registers by the planned lead,
# and its hold needs few buffers. The branch starts beside the buffer that feeds it, so the long wire and the large
# clock pin load the branch and not the tree.

# Buffers from a leaf up to the trunk, or nothing where a clock gate lies on the way, since an SRAM clock must
# never be gated. The pclk tree reaches no trunk and gives nothing too.
proc tree_path {leaf} {
  set path {}
  set inst $leaf
  while {[$inst getMaster] in $::tree_masters} {
    if {[$inst getName] eq "clock_port"} {
      return {}
    }
    lappend path $inst
    set upper [[$inst findITerm A] getNet]
    if {[$upper isDoNotTouch]} {
      return $path
    }
    set driver [$upper getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  return {}
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ni $tree_masters} continue
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
      set path [tree_path [$driver getInst]]
      if {[llength $path]} {
        lappend leaves $path
      }
      break
    }
  }
}

set feeds [dict create]
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach path $leaves {
    lassign [[lindex $path 0] getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $path
      set distance $d
    }
  }
  dict set feeds $inst [list [lrange $nearest 0 $sram_feed_levels-1] {}]
}

# A branch is a chain of buffers from the feeding tree buffer to a clock pin (an SRAM's, or a clock gate's below),
# with the last buffer beside the pin, so that the edge at the pin stays sharp however far the feed lies. A branch
# may be given more buffers than its length needs, which delays it by whole buffer stages.
set branch_nets [dict create]
proc build_branch {key pin source {least 1}} {
  lassign [dict get $::feeds $key] path chain
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$source getLocation] x y
  set count [expr {max($least, int(ceil((abs($pin_x - $x) + abs($pin_y - $y)) / $::dbu / $::sram_feed_repeat)))}]
  set net [[$source findITerm Y] getNet]
  set chain {}
  # Plain names, since the escaped brackets of the SRAM's own name do not survive the parasitics file. Buffers
  # and nets are named apart, as a netlist allows no cell and net of one name.
  set name [regsub -all {\W+} [[$pin getInst] getName] _]_clock
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $::block $::buffer_master ${name}_buffer_$i]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $i / $count)}] [expr {round($y + ($pin_y - $y) * $i / $count)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_$i]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
    dict set ::branch_nets [$net getName] 1
  }
  $pin connect $net
  dict set ::feeds $key [list $path $chain]
}

# Every feed level is tried for all SRAMs at once, and the lead is measured at the slow corner. Each SRAM then
# keeps the level whose lead comes closest to the plan.
set slow [lindex $corners 0]
set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[regexp {^(DFF|SDF)} [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
    lappend registers $pin
  }
}
set leads [dict create]
for {set level 0} {$level < $sram_feed_levels} {incr level} {
  dict for {inst feed} $feeds {
    set path [lindex $feed 0]
    build_branch $inst [$inst findITerm clk] [lindex $path [expr {min($level, [llength $path] - 1)}]]
  }
  estimate_parasitics -placement
  set banks [dict create]
  dict for {pin time} [clock_arrivals clk $slow $registers] {
    if {[regexp $bank_pattern $pin -> bank]} {
      dict lappend banks $bank $time
    }
  }
  dict for {inst feed} $feeds {
    regexp $bank_pattern [$inst getName] -> bank
    set pin [sta::db_to_sta_pin [$inst findITerm clk]]
    set arrival [lindex [dict values [clock_arrivals clk $slow [list $pin]]] 0]
    dict set leads $inst $level [expr {[mean [dict get $banks $bank]] - $arrival}]
  }
}
dict for {inst feed} $feeds {
  set path [lindex $feed 0]
  set best 0
  dict for {level lead} [dict get $leads $inst] {
    if {abs($lead - $sram_lead) < abs([dict get $leads $inst $best] - $sram_lead)} {
      set best $level
    }
  }
  build_branch $inst [$inst findITerm clk] [lindex $path [expr {min($best, [llength $path] - 1)}]]
  puts [format "SRAM clock feed: %s level %d, lead %.1f ps" [$inst getName] $best [dict get $leads $inst $best]]
}

# PORT REGISTER FEEDS
# Most port registers sit behind clock gates that serve little else: the ingress and lookup queues, the lookup
# response and the drain port. The tree builder balances a gated branch against the free ones only coarsely, so
# the feed of each such gate, and of the port branch, is chosen by construction: of its own leaf, nearby leaves,
# whole buffer stages beside it and branches from the levels above it, the one that brings the mean of its port
# registers closest to the mean arrival of all registers at the slow corner. A gate whose port registers are fewer
# than half of its registers keeps its feed.
proc feed_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![$net isDoNotTouch]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "clock_port"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc feed_pin {feed} {
  set inst [$::block findInst $feed]
  return [$inst findITerm [expr {$feed eq "clock_port" ? "A" : "CLK"}]]
}

estimate_parasitics -placement
set arrivals [clock_arrivals clk $slow $registers]
set feed_sizes [dict create]
set feed_ports [dict create]
set leaf_times [dict create]
set feed_members [dict create]
set is_port [dict create]
foreach name $port_pins {
  dict set is_port $name 1
}
dict for {name time} $arrivals {
  set feed [feed_above [sta::sta_to_db_pin [get_pins $name]]]
  if {$feed ne ""} {
    dict incr feed_sizes [$feed getName]
    dict lappend feed_members [$feed getName] $name
    if {[dict exists $is_port $name]} {
      dict lappend feed_ports [$feed getName] $name
    }
  }
}

# Offset of each feed's port registers from the mean of the registers outside every port feed, which the choices
# leave alone, so that feeds tried side by side do not move each other's aim. Of the slow and the fast corner, the
# one further from the mean counts.
proc feed_offsets {} {
  set offsets [dict create]
  foreach corner $::corners {
    set arrivals [clock_arrivals clk $corner $::registers]
    set average [mean [lmap pin $::fixed_pins {dict get $arrivals $pin}]]
    dict for {feed pins} $::port_feeds {
      set offset [expr {[mean [lmap pin $pins {dict get $arrivals $pin}]] - $average}]
      if {![dict exists $offsets $feed] || abs($offset) > abs([dict get $offsets $feed])} {
        dict set offsets $feed $offset
      }
    }
  }
  return $offsets
}

# Each choice takes down the branch of the one before.
proc apply_choice {feed choice} {
  lassign $choice kind value
  lassign [dict get $::feeds $feed] path chain
  set pin [feed_pin $feed]
  switch $kind {
    leaf - net {
      foreach buffer $chain {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect [expr {$kind eq "leaf" ? [dict get $::feed_leaves $feed] : [$::block findNet $value]}]
      dict set ::feeds $feed [list $path {}]
    }
    level { build_branch $feed $pin [lindex $path [lindex $value 0]] [lindex $value 1] }
    branch {
      lassign $value net stages
      build_branch $feed $pin [[[$::block findNet $net] getFirstOutput] getInst] $stages
    }
  }
}

set port_feeds [dict create]
set feed_leaves [dict create]
set choices [dict create]
dict for {feed pins} $feed_ports {
  if {2 * [llength $pins] < [dict get $feed_sizes $feed]} continue
  set pin [feed_pin $feed]
  set leaf [$pin getNet]
  set driver [$leaf getFirstOutput]
  if {$feed eq "clock_port"} {
    set path [list [$driver getInst]]
  } else {
    set path [expr {$driver eq "NULL" ? {} : [tree_path [$driver getInst]]}]
  }
  if {![llength $path]} {
    puts "Port feed $feed: no tree buffer above it, feed kept"
    continue
  }
  dict set port_feeds $feed $pins
  dict set feed_leaves $feed $leaf
  dict set feeds $feed [list $path {}]
}
set moving [dict create]
dict for {feed pins} $port_feeds {
  foreach pin [dict get $feed_members $feed] {
    dict set moving $pin 1
  }
}
set fixed_pins {}
foreach pin $registers {
  set name [get_full_name $pin]
  if {![dict exists $moving $name]} {
    lappend fixed_pins $name
  }
}

# The trunk's root net feeds the port branch, so it is opened for the changes and fixed again after them.
set root_net [[[$block findInst clock_port] findITerm A] getNet]
$root_net setDoNotTouch 0

# Arrival on every net of the free tree, at its first load. The SRAM branches are no part of it.
set tree_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || [dict exists $branch_nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ni $tree_masters} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {![llength $loads] || [feed_above [lindex $loads 0]] ne ""} continue
  set time [dict values [clock_arrivals clk $slow [list [sta::db_to_sta_pin [lindex $loads 0]]]]]
  if {[llength $time]} {
    dict set tree_nets $net [lindex $time 0]
  }
}

set before [feed_offsets]
dict for {feed offset} $before {
  set path [lindex [dict get $feeds $feed] 0]
  set list {{leaf 0}}
  if {$feed eq "clock_port"} {
    for {set stages 1} {$stages <= $port_branch_stages} {incr stages} {
      lappend list [list level [list 0 $stages]]
    }
  } elseif {abs($offset) > $gate_tolerance} {
    # Nets of the tree near the gate, at any level, whose arrival would bring its port registers nearest the
    # mean, each also with a buffer stage beside the gate; then one to three stages beside the gate.
    set pin [feed_pin $feed]
    set now [lindex [dict values [clock_arrivals clk $slow [list [sta::db_to_sta_pin $pin]]]] 0]
    lassign [$pin getAvgXY] found x y
    set ranked {}
    dict for {net time} $tree_nets {
      if {$net eq [dict get $feed_leaves $feed]} continue
      lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
      if {abs($net_x - $x) + abs($net_y - $y) > $gate_reach * $dbu} continue
      lappend ranked [list [expr {abs($offset + $time - $now)}] [$net getName]]
    }
    set nearest [lrange [lsort -real -index 0 $ranked] 0 $gate_net_choices-1]
    foreach item $nearest {
      lappend list [list net [lindex $item 1]]
    }
    foreach item $nearest {
      lappend list [list branch [list [lindex $item 1] 1]]
    }
    for {set stages 1} {$stages <= $gate_delay_stages} {incr stages} {
      lappend list [list level [list 0 $stages]]
    }
  }
  dict set choices $feed $list
}

set rounds [tcl::mathfunc::max 1 {*}[lmap list [dict values $choices] {llength $list}]]
set tried [dict create]
for {set round 0} {$round < $rounds} {incr round} {
  dict for {feed list} $choices {
    if {$round < [llength $list]} {
      apply_choice $feed [lindex $list $round]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {feed offset} [feed_offsets] {
    if {$round < [llength [dict get $choices $feed]]} {
      dict set tried $feed $round $offset
    }
  }
}

set chosen [dict create]
set chosen_index [dict create]
set report [open [file join $reports_dir cts_port_feeds.txt] w]
puts $report [format "%-40s %6s %6s %9s  %-12s %9s  %s" feed ports regs before choice after tried]
dict for {feed list} $choices {
  set best 0
  dict for {round offset} [dict get $tried $feed] {
    if {abs($offset) < abs([dict get $tried $feed $best])} {
      set best $round
    }
  }
  apply_choice $feed [lindex $list $best]
  dict set chosen $feed [dict get $tried $feed $best]
  dict set chosen_index $feed $best
  set line [format "%-40s %6d %6d %9.1f  %-12s %9.1f  %s" $feed [llength [dict get $port_feeds $feed]] \
    [dict get $feed_sizes $feed] [dict get $before $feed] [join [lindex $list $best]] [dict get $tried $feed $best] \
    [join [lmap {round offset} [dict get $tried $feed] {format %.1f $offset}] " "]]
  puts $line
  puts $report $line
}

# Feeds that land on nets of one branch move each other's arrivals, which the rounds above do not see. Each feed
# in turn therefore tries its choices once more with every other feed in place, and keeps the best.
foreach feed [dict keys $choices] {
  set list [dict get $choices $feed]
  if {[llength $list] < 2} continue
  set offsets {}
  foreach choice $list {
    apply_choice $feed $choice
    estimate_parasitics -placement
    lappend offsets [dict get [feed_offsets] $feed]
  }
  set best 0
  for {set index 1} {$index < [llength $offsets]} {incr index} {
    if {abs([lindex $offsets $index]) < abs([lindex $offsets $best])} {
      set best $index
    }
  }
  apply_choice $feed [lindex $list $best]
  dict set chosen $feed [lindex $offsets $best]
  dict set chosen_index $feed $best
  set line [format "%-40s again: %-12s %9.1f  %s" $feed [join [lindex $list $best]] [lindex $offsets $best] \
    [join [lmap offset $offsets {format %.1f $offset}] " "]]
  puts $line
  puts $report $line
}
detailed_placement

# A stage is about 20 ps at the slow corner. Within that step, a feed with a branch takes the size of the branch's
# buffers that brings it nearest the mean.
# A feed left without a branch takes one stage for this step, and keeps it only if a size brings it nearer.
set sized [dict create]
set masters [list $clock_buffer {*}$branch_buffers]
set unbranched [dict create]
dict for {feed list} $choices {
  if {[llength [lindex [dict get $feeds $feed] 1]]} {
    dict set sized $feed 0
  } elseif {abs([dict get $chosen $feed]) > $gate_tolerance} {
    dict set unbranched $feed [lindex $list [dict get $chosen_index $feed]]
    apply_choice $feed {level {0 1}}
    dict set sized $feed 0
  }
}
set tried_sizes [dict create]
for {set index 0} {$index < [llength $masters]} {incr index} {
  set master [$db findMaster [lindex $masters $index]]
  dict for {feed best} $sized {
    foreach buffer [lindex [dict get $feeds $feed] 1] {
      $buffer swapMaster $master
    }
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {feed offset} [feed_offsets] {
    if {[dict exists $sized $feed]} {
      dict set tried_sizes $feed $index $offset
    }
  }
}
dict for {feed best} $sized {
  dict for {index offset} [dict get $tried_sizes $feed] {
    if {abs($offset) < abs([dict get $tried_sizes $feed $best])} {
      set best $index
    }
  }
  if {[dict exists $unbranched $feed] && abs([dict get $tried_sizes $feed $best]) >= abs([dict get $chosen $feed])} {
    apply_choice $feed [dict get $unbranched $feed]
    puts $report [format "%-40s no branch: %.1f ps" $feed [dict get $chosen $feed]]
    continue
  }
  foreach buffer [lindex [dict get $feeds $feed] 1] {
    $buffer swapMaster [$db findMaster [lindex $masters $best]]
  }
  set line [format "%-40s branch of %s: %.1f ps  %s" $feed [lindex $masters $best] [dict get $tried_sizes $feed $best] \
    [join [lmap {index offset} [dict get $tried_sizes $feed] {format %.1f $offset}] " "]]
  puts $line
  puts $report $line
}
close $report
$root_net setDoNotTouch 1
detailed_placement

# SPARE FLOP CLOCKS
# A leaf serves a spare only where no clock gate lies between it and the trunk, so that a fix finds the spare
# clocked with the free registers around it. The spares join before the sizing below, which then counts their pins
# (a spare flop's clock pin, joined after it, was the worst clock pin on run r16-3, 74.3 ps at SS).
set spare_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ni $tree_masters} continue
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
      if {[llength [tree_path [$driver getInst]]]} {
        lappend spare_leaves [list $net {*}[[$driver getInst] getLocation]]
      }
      break
    }
  }
}
if {![llength $spare_leaves]} {
  error "spare flops: no free leaf in the tree"
}
set farthest 0
foreach inst $spare_flops {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach leaf $spare_leaves {
    lassign $leaf net leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $net
      set distance $d
    }
  }
  [$inst findITerm CLK] connect $nearest
  $inst setDoNotTouch 1
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Spare flops: %d on leaves of the free tree, the farthest %.1f um from its leaf buffer" \
  [llength $spare_flops] [expr {$farthest / $dbu}]]

# SLEW AFTER THE FEEDS
# The feeds add clock gates and branches to nets of the built tree. A tree buffer whose loads then see more than the
# aim takes the next size up.
set driver_sizes [list $clock_buffer $trunk_buffer BUFx24_ASAP7_75t_L]
lappend tree_masters [$db findMaster BUFx24_ASAP7_75t_L]
estimate_parasitics -placement
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set index [lsearch -exact $driver_sizes [[$inst getMaster] getName]]
  if {$index < 0 || [$inst isDoNotTouch]} continue
  incr resized [size_for_slew $inst $net $driver_sizes $index]
}
puts "Clock tree: $resized size steps up for the slew after the feeds"
detailed_placement
estimate_parasitics -placement
set after [feed_offsets]
puts "Port feeds: [join [lmap {feed offset} $after {format %.1f $offset}] { }] ps after the choices, measured together"

# UNUSED TREE BUFFERS
# The feed choices can leave a leaf buffer of the builder without loads. Such buffers are taken out, from the
# leaves up.
set unused 0
set pending 1
while {$pending} {
  set pending 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ni $tree_masters || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr unused
    set pending 1
  }
}
puts "Clock tree: $unused buffers without loads removed"

detailed_placement
check_placement -verbose

# TIMING WITH THE TREE
# The constraints are read again now that the tree exists, so that port delays count from the registers' mean
# arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

report_cts -out_file $reports_dir/cts.txt
report_clock_tree $reports_dir/cts_clock.txt
report_corner_timing cts

check_supplies

save_stage cts
