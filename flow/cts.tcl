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
set buffer_master [$db findMaster $clock_buffer]
set trunk_cells {}
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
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
proc split_trunk {net centers} {
  if {[llength $centers] == 1} {
    set slice [lsearch -exact $::centers [lindex $centers 0]]
    return [list [trunk_buffer clock_slice_$slice [lindex $centers 0] $::trunk_y $net]]
  }
  set half [expr {[llength $centers] / 2}]
  set nets {}
  foreach part [list [lrange $centers 0 $half-1] [lrange $centers $half end]] {
    if {[llength $part] == 1} {
      lappend nets {*}[split_trunk $net $part]
      continue
    }
    set first [lsearch -exact $::centers [lindex $part 0]]
    set last [lsearch -exact $::centers [lindex $part end]]
    set x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    lappend nets {*}[split_trunk [trunk_buffer clock_slices_${first}_$last $x $::trunk_y $net] $part]
  }
  return $nets
}
set taps [split_trunk $net $centers]

# Every sink of the port net moves to the branch of the slice that holds it.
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
  set_dont_touch [get_cells [$inst getName]]
  set output [[$inst findITerm Y] getNet]
  if {$output ni $taps} {
    set_dont_touch [get_nets [$output getName]]
  }
}
set_dont_touch [get_nets [$clock_net getName]]
puts "Clock trunk: [llength $trunk_cells] buffers at y $trunk_y um, slices at [join [lmap x $centers {format %.1f $x}] {, }] um"

# TREE
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_slew $clock_slew -max_skew $clock_skew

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
  while {[$inst getMaster] eq $::buffer_master} {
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
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $buffer_master} continue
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

# A branch is a chain of buffers from the feeding tree buffer to the SRAM clock pin, with the last buffer beside
# the pin, so that the edge at the pin stays sharp however far the feed lies.
proc build_branch {inst source} {
  lassign [dict get $::feeds $inst] path chain
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$source getLocation] x y
  set count [expr {max(1, int(ceil((abs($pin_x - $x) + abs($pin_y - $y)) / $::dbu / $::sram_feed_repeat)))}]
  set net [[$source findITerm Y] getNet]
  set chain {}
  # Plain names, since the escaped brackets of the SRAM's own name do not survive the parasitics file. Buffers
  # and nets are named apart, as a netlist allows no cell and net of one name.
  set name [regsub -all {\W+} [$inst getName] _]_clock
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $::block $::buffer_master ${name}_buffer_$i]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $i / $count)}] [expr {round($y + ($pin_y - $y) * $i / $count)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_$i]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  $pin connect $net
  dict set ::feeds $inst [list $path $chain]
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
    build_branch $inst [lindex $path [expr {min($level, [llength $path] - 1)}]]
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
  build_branch $inst [lindex $path [expr {min($best, [llength $path] - 1)}]]
  puts [format "SRAM clock feed: %s level %d, lead %.1f ps" [$inst getName] $best [dict get $leads $inst $best]]
}

# PORT REGISTERS
# A port register whose clock arrives far from the mean moves to a nearby leaf of the same clock gate whose
# arrival lies closer to it. Registers never trade leaves across gates, and a leaf takes only a few new loads in a
# round, so that its own arrival hardly moves.
proc clock_domain {driver} {
  set inst $driver
  while {[$inst getMaster] eq $::buffer_master} {
    set upper [[$inst findITerm A] getNet]
    if {[$upper isDoNotTouch]} {
      return trunk
    }
    set source [$upper getFirstOutput]
    if {$source eq "NULL"} {
      return [$upper getName]
    }
    set inst [$source getInst]
  }
  return [$inst getName]
}

proc arrival_at {iterm} {
  return [lindex [dict values [clock_arrivals clk $::slow [list [sta::db_to_sta_pin $iterm]]]] 0]
}

set leaf_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
      dict set leaf_nets $net [list [clock_domain [$driver getInst]] $driver]
      break
    }
  }
}

set port_pins [port_register_pins]

# A clock gate whose port registers arrive late on average takes its clock one level higher in the tree, which
# moves its whole branch a buffer stage earlier.
estimate_parasitics -placement
set arrivals [clock_arrivals clk $slow $registers]
set average [mean [dict values $arrivals]]
set gates [dict create]
foreach name $port_pins {
  if {![dict exists $arrivals $name]} continue
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {![dict exists $leaf_nets $net]} continue
  set domain [lindex [dict get $leaf_nets $net] 0]
  if {$domain ne "trunk"} {
    dict lappend gates $domain [expr {[dict get $arrivals $name] - $average}]
  }
}
dict for {name offsets} $gates {
  if {[mean $offsets] <= $port_balance_target} continue
  set clock_pin [[$block findInst $name] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $buffer_master} continue
  set upper [[[$driver getInst] findITerm A] getNet]
  if {[$upper isDoNotTouch]} continue
  $clock_pin disconnect
  $clock_pin connect $upper
  puts [format "Port registers: clock gate %s moved a level up, its port registers were %.1f ps late" $name [mean $offsets]]
}

# A move that leaves the register's clock edge slower than the tree's aim goes back, and that register stays put.
set moves {}
set stuck [dict create]
proc undo_slow_moves {} {
  set kept {}
  set undone 0
  foreach move $::moves {
    lassign $move name iterm old_net
    if {[get_property [get_pins $name] slew_max] > $::clock_slew} {
      $iterm disconnect
      $iterm connect $old_net
      dict set ::stuck $name 1
      incr undone
    } else {
      lappend kept $move
    }
  }
  set ::moves $kept
  return $undone
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  if {[undo_slow_moves]} {
    estimate_parasitics -placement
  }
  set arrivals [clock_arrivals clk $slow $registers]
  set average [mean [dict values $arrivals]]
  set leaf_arrivals [dict create]
  dict for {net leaf} $leaf_nets {
    dict set leaf_arrivals $net [arrival_at [lindex $leaf 1]]
  }
  set moved 0
  set taken [dict create]
  foreach name $port_pins {
    if {![dict exists $arrivals $name]} continue
    set offset [expr {[dict get $arrivals $name] - $average}]
    if {abs($offset) <= $port_balance_target || [dict exists $stuck $name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {![dict exists $leaf_nets $net]} continue
    set domain [lindex [dict get $leaf_nets $net] 0]
    set wire [expr {[dict get $arrivals $name] - [dict get $leaf_arrivals $net]}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_offset $offset
    dict for {other leaf} $leaf_nets {
      lassign $leaf other_domain driver
      if {$other_domain ne $domain || $other eq $net} continue
      if {[dict exists $taken $other] && [dict get $taken $other] >= $port_balance_loads} continue
      lassign [[$driver getInst] getLocation] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) > $port_balance_reach * $dbu} continue
      set other_offset [expr {[dict get $leaf_arrivals $other] + $wire - $average}]
      if {abs($other_offset) < abs($best_offset) - 5.0} {
        set best $other
        set best_offset $other_offset
      }
    }
    if {$best eq ""} continue
    lappend moves [list $name $iterm $net]
    $iterm disconnect
    $iterm connect $best
    dict incr taken $best
    incr moved
  }
  puts "Port registers: round $round moved $moved to leaves nearer the mean arrival"
  if {!$moved} break
}
estimate_parasitics -placement
puts "Port registers: [undo_slow_moves] moves undone for a slow clock edge"

# A port register that is still early gets a clock buffer of its own in front of its clock pin, up to three deep.
# Once delayed, a register is pushed closer to the mean than the others, because routing has made such registers
# earlier still.
set early [dict create]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_arrivals clk $slow $registers]
  set average [mean [dict values $arrivals]]
  set delayed 0
  foreach name $port_pins {
    if {![dict exists $arrivals $name]} continue
    set offset [expr {[dict get $arrivals $name] - $average}]
    set limit [expr {[dict exists $early $name] ? $port_delay_target : $port_balance_target}]
    if {$offset >= -$limit} continue
    dict set early $name 1
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set label [regsub -all {\W+} [[$iterm getInst] getName] _]_clock_delay_$round
    set buffer [odb::dbInst_create $block $buffer_master ${label}_buffer]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set delay_net [odb::dbNet_create $block $label]
    $delay_net setSigType CLOCK
    [$buffer findITerm Y] connect $delay_net
    $iterm disconnect
    $iterm connect $delay_net
    incr delayed
  }
  puts "Port registers: round $round put a clock buffer in front of $delayed early registers"
  if {!$delayed} break
}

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
