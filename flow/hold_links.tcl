set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir liberty_read.tcl]

set process $::env(HOLD_PROCESS)
set listed_slew 75.0   ;# ps, tree nets above this are listed

# LIBRARIES
read_process_libraries $process

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(HOLD_DEF)
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The port delays count from the register nearest the mean arrival, which the wires decide, so the parasitics are
# read ahead of the constraints. Loads set by the constraints are timed right only once the parasitics are read
# again after them.
set ::clock_tree_built 1
read_spef $::env(HOLD_SPEF)
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(HOLD_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "layout $::env(HOLD_DEF), parasitics $::env(HOLD_SPEF), constraints $::env(HOLD_SDC), corner $process"
line [format "worst hold slack %.1f ps, worst setup slack %.1f ps" [worst_slack -min] [worst_slack -max]]
line "crpr [expr {$::sta_crpr_enabled ? "on" : "off"}], mode $::sta_crpr_mode"

proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no timing pin $name"
  }
  return $pin
}

proc min_arrival {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc is_hold_buffer {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# CLOCK PATHS
# The nets from the clock port down to a clock pin, each net once.
set clock_paths [dict create]
proc clock_path {net} {
  if {[dict exists $::clock_paths $net]} {
    return [dict get $::clock_paths $net]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set path [list $net]
  } else {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set path [concat [clock_path [$input getNet]] [list $net]]
  }
  dict set ::clock_paths $net $path
  return $path
}

# Arrival at the point where two clock paths part: the driver of their last common net.
proc branch_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [sta::find_pin [[lindex [$net getBTerms] 0] getName]]
  }
  return [pin_of $driver]
}

proc clock_relation {launch capture} {
  set launch_path [clock_path [[$launch findITerm CLK] getNet]]
  set capture_path [clock_path [[$capture findITerm CLK] getNet]]
  set common 0
  foreach a $launch_path b $capture_path {
    if {$a ne $b} break
    incr common
  }
  set branch [clock_arrival [branch_pin [lindex $launch_path $common-1]]]
  set launch_time [clock_arrival [pin_of [$launch findITerm CLK]]]
  set capture_time [clock_arrival [pin_of [$capture findITerm CLK]]]
  list [expr {[lindex $launch_path end] eq [lindex $capture_path end]}] [expr {$common - 1}] \
    [expr {[llength $capture_path] - 1}] [expr {$capture_time - $launch_time}] \
    [expr {$launch_time - $branch + $capture_time - $branch}]
}

# SCAN LINKS
# A link runs from scan_in or a flop's QN through buffers to the SI pin of the next flop.
proc find_si {net path} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
      return [list $iterm $path]
    }
    if {[is_buffer $inst]} {
      set found [find_si [[$inst findITerm Y] getNet] [concat $path [list $inst]]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set launch ""
  while {[llength [set found [find_si $net {}]]]} {
    lassign $found si buffers
    set capture [$si getInst]
    lappend links [list $chain $launch $capture $si $net $buffers]
    set launch $capture
    set net [[$capture findITerm QN] getNet]
  }
}

# Hold slack and delay of each link as laid out.
set rows {}
foreach link $links {
  lassign $link chain launch capture si source buffers
  set hold [llength [lmap inst $buffers {expr {[is_hold_buffer $inst] ? 1 : [continue]}}]]
  set si_pin [pin_of $si]
  if {$launch eq ""} {
    set start [sta::find_pin "scan_in\[$chain\]"]
    set relation {0 0 0 0.0 0.0}
  } else {
    set start [pin_of [$launch findITerm QN]]
    set relation [clock_relation $launch $capture]
  }
  set delay [expr {min([get_property $si_pin arrival_min_rise] - [get_property $start arrival_min_rise],
                       [get_property $si_pin arrival_min_fall] - [get_property $start arrival_min_fall])}]
  lappend rows [list $chain [expr {$launch eq "" ? "scan_in\[$chain\]" : [$launch getName]}] [$capture getName] \
    {*}$relation [llength $buffers] $hold $delay [get_property $si_pin slack_min]]
}

# REGISTER DATA PINS
# Chains of hold buffers that end on a register pin other than SI, each end with the net that feeds its chain.
proc chain_source {inst} {
  set buffers {}
  while {[is_hold_buffer $inst]} {
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  return [list $net $buffers]
}

set data_ends {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    lassign [chain_source $inst] source buffers
    lappend data_ends [list $iterm $source $buffers]
  }
}

proc worst_start {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] startpoint]
}

set data_rows {}
set data_buffers {}
foreach end $data_ends {
  lassign $end iterm source buffers
  set pin [pin_of $iterm]
  set capture [$iterm getInst]
  set skew ""
  set start [worst_start $pin]
  set start_kind [expr {$start eq "" ? "none" : ([get_property $start is_port] ? "port" : "register")}]
  lappend data_buffers [lmap inst $buffers {$inst getName}]
  if {$start_kind eq "register"} {
    # The timer drops the escapes of the bracketed names that the layout keeps.
    set name [get_full_name [get_cells -of_objects $start]]
    set launch [$block findInst $name]
    if {$launch eq "NULL"} {
      set launch [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if {$launch ne "NULL" && [$launch findITerm CLK] ne "NULL"} {
      set skew [lindex [clock_relation $launch $capture] 3]
    }
  }
  lappend data_rows [list [get_full_name $pin] [llength $buffers] $skew [get_property $pin slack_min] \
    [expr {$start eq "" ? "-" : [get_full_name $start]}] $start_kind]
}

# WORST HOLD PATHS
with_output_to_variable worst {report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1}
line ""
line "worst hold paths as laid out"
line $worst

# CLOCK TREE
# Every pin of each tree from its port, by the kind of cell that it enters.
proc pin_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return SRAM
  }
  if {[string match BUF* $name] || [string match INV* $name]} {
    return buffer
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return register
}

# Half the perimeter of the box around a net's pins.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

set slow_nets {}
line ""
line [format "%-6s %9s %9s %9s %6s %6s" clock insertion earliest latest stages ""]
set tree_slews {}
foreach port {clk pclk} {
  set pending [list [[$block findBTerm $port] getNet]]
  set registers {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [pin_kind $inst]
      set slew [get_property [pin_of $iterm] slew_max]
      set worst [expr {max($worst, $slew)}]
      lappend tree_slews [list $slew $kind [get_full_name [pin_of $iterm]] $port]
      switch $kind {
        buffer { lappend pending [[$inst findITerm Y] getNet] }
        gate { lappend pending [[$inst findITerm GCLK] getNet] }
        register { lappend registers $iterm }
      }
    }
    if {$worst > $listed_slew} {
      set driver [$net getFirstOutput]
      lappend slow_nets [list $worst [$net getName] [expr {$driver eq "NULL" ? "port $port" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}] \
        [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}] [net_span $net]]
    }
    if {[llength [$net getBTerms]]} {
      set first [lindex [$net getITerms] 0]
      line [format "port net %s: %d loads, first %s, slew %.1f ps, span %.1f um" $port \
        [llength [$net getITerms]] [[$first getInst] getName] [get_property [pin_of $first] slew_max] [net_span $net]]
    }
  }
  set times {}
  foreach iterm $registers {
    set time [clock_arrival [pin_of $iterm]]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    }
  }
  set stages [lmap iterm $registers {expr {[llength [clock_path [$iterm getNet]]] - 1}}]
  if {![llength $times]} {
    line "$port: no arrival at [llength $registers] register clock pins, such as [lrange [lmap iterm $registers {clock_arrival [pin_of $iterm]}] 0 2]"
    continue
  }
  line [format "%-6s %9.1f %9.1f %9.1f %6d %6d   over %d register clock pins, stages %d to %d" $port \
    [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages] [llength $times] \
    [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages]]
}

line ""
line "worst slew by pin kind"
foreach kind {buffer gate register SRAM} {
  set found [lsearch -all -inline -index 1 $tree_slews $kind]
  if {![llength $found]} continue
  set sorted [lsort -real -decreasing -index 0 $found]
  set over [llength [lmap item $found {expr {[lindex $item 0] > $listed_slew ? 1 : [continue]}}]]
  lassign [lindex $sorted 0] slew kind pin clock
  line [format "%-9s %7.1f ps  %s (%s), %d of %d pins over %.0f ps" $kind $slew $pin $clock $over [llength $found] $listed_slew]
}
line ""
line [format "%-8s %-50s %-50s %7s %9s" slew net driver fanout "span um"]
foreach item [lsort -real -decreasing -index 0 $slow_nets] {
  line [format "%-8.1f %-50s %-50s %7d %9.1f" {*}$item]
}

# WITHOUT HOLD BUFFERS
# Every link and register pin is tied straight to the net ahead of its hold buffers, and the buffers that then
# drive nothing are removed. This is a scratch edit of the session and is never written out. The change that the
# removal makes to each slack is taken on placement estimates, before and after the edit, and added to the slack
# on extracted wires.
estimate_parasitics -placement
foreach link $links {
  lappend estimated [get_property [pin_of [lindex $link 3]] slack_min]
}
foreach end $data_ends {
  lappend estimated_data [get_property [pin_of [lindex $end 0]] slack_min]
}

proc bypass {iterm source} {
  $iterm disconnect
  $iterm connect $source
}
foreach link $links {
  lassign $link chain launch capture si source buffers
  set first [lsearch -exact [lmap inst $buffers {is_hold_buffer $inst}] 1]
  if {$first < 0} continue
  set feed [expr {$first == 0 ? $source : [[[lindex $buffers $first-1] findITerm Y] getNet]}]
  bypass $si $feed
}
foreach end $data_ends {
  lassign $end iterm source buffers
  bypass $iterm $source
}
set removed 0
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set idle 1
  }
}
estimate_parasitics -placement
line "without hold buffers: $removed hold buffers removed"

set index 0
foreach link $links {
  lassign $link chain launch capture si
  set bare [get_property [pin_of $si] slack_min]
  lset rows $index end+1 [expr {[lindex $rows $index 11] + $bare - [lindex $estimated $index]}]
  lset rows $index end+1 [lindex $estimated $index]
  lset rows $index end+1 $bare
  incr index
}
set index 0
foreach end $data_ends {
  set bare [get_property [pin_of [lindex $end 0]] slack_min]
  lset data_rows $index end+1 [expr {[lindex $data_rows $index 3] + $bare - [lindex $estimated_data $index]}]
  lset data_rows $index end+1 [lindex $estimated_data $index]
  lset data_rows $index end+1 $bare
  incr index
}


# SUMMARY
# Each slack without hold buffers falls below the least margin that it meets, of the repair margins given and 0.
set margins [lsort -real -decreasing -unique [concat $::env(HOLD_MARGINS) 0.0]]
proc bin {slack} {
  foreach margin $::margins {
    if {$slack >= $margin} {
      return [format "at %g" $margin]
    }
  }
  return "below 0"
}
set bins [concat [lmap margin $margins {format "at %g" $margin}] [list "below 0"]]

line ""
line [format "%-12s %-6s %7s %7s %9s %9s %9s %9s %9s" links leaf count "hold" "skew" "unshared" "slack" "bare" "bare min"]
foreach group {same different port} {
  set members [lmap row $rows {
    lassign $row chain launch capture same
    set kind [expr {[string match scan_in* $launch] ? "port" : ($same ? "same" : "different")}]
    expr {$kind eq $group ? $row : [continue]}
  }]
  foreach buffered {0 1} {
    set part [lmap row $members {expr {([lindex $row 9] > 0) == $buffered ? $row : [continue]}}]
    if {![llength $part]} continue
    set count [llength $part]
    set mean_hold [expr {[tcl::mathop::+ {*}[lmap row $part {lindex $row 9}]] / double($count)}]
    set mean_skew [expr {[tcl::mathop::+ {*}[lmap row $part {lindex $row 6}]] / double($count)}]
    set mean_unshared [expr {[tcl::mathop::+ {*}[lmap row $part {lindex $row 7}]] / double($count)}]
    set mean_slack [expr {[tcl::mathop::+ {*}[lmap row $part {lindex $row 11}]] / double($count)}]
    set mean_bare [expr {[tcl::mathop::+ {*}[lmap row $part {lindex $row 12}]] / double($count)}]
    set least_bare [tcl::mathfunc::min {*}[lmap row $part {lindex $row 12}]]
    line [format "%-12s %-6s %7d %7.2f %9.1f %9.1f %9.1f %9.1f %9.1f" \
      [expr {$buffered ? "buffered" : "bare"}] $group $count $mean_hold $mean_skew $mean_unshared $mean_slack $mean_bare $least_bare]
  }
}

line ""
line "links with hold buffers by the least margin that they would meet without them (links, hold buffers)"
foreach group {same different port} {
  set counts [dict create]
  set buffer_counts [dict create]
  foreach name $bins {
    dict set counts $name 0
    dict set buffer_counts $name 0
  }
  foreach row $rows {
    lassign $row chain launch capture same
    set kind [expr {[string match scan_in* $launch] ? "port" : ($same ? "same" : "different")}]
    if {$kind ne $group || [lindex $row 9] == 0} continue
    set name [bin [lindex $row 12]]
    dict incr counts $name
    dict incr buffer_counts $name [lindex $row 9]
  }
  line [format "scan links %-10s %s" $group [join [lmap name $bins {format "%s %d (%d buffers)" $name [dict get $counts $name] [dict get $buffer_counts $name]}] ", "]]
}
# A hold buffer that serves several register pins is counted once, at the pin that needs it most.
foreach group {port register none} {
  set counts [dict create]
  foreach name $bins {
    dict set counts $name 0
  }
  set worst_bin [dict create]
  foreach row $data_rows names $data_buffers {
    if {[lindex $row 5] ne $group} continue
    set index [lsearch -exact $bins [bin [lindex $row 6]]]
    dict incr counts [lindex $bins $index]
    foreach name $names {
      if {![dict exists $worst_bin $name] || $index > [dict get $worst_bin $name]} {
        dict set worst_bin $name $index
      }
    }
  }
  set buffer_counts [lmap name $bins {llength [lmap index [dict values $worst_bin] {expr {[lindex $bins $index] eq $name ? 1 : [continue]}}]}]
  line [format "register pins from a %-9s %s" $group [join [lmap name $bins count $buffer_counts {format "%s %d (%d buffers)" $name [dict get $counts $name] $count}] ", "]]
}

# By skew, capture less launch, for the buffered links and register pins.
proc skew_table {title items} {
  line ""
  line [format "%-22s %8s %10s %10s %s" $title count "mean bare" "least bare" [join [lmap name $::bins {format %-9s $name}] " "]]
  foreach {low high} {-1e9 -10 -10 0 0 10 10 20 20 1e9} {
    set part [lmap item $items {expr {[lindex $item 0] >= $low && [lindex $item 0] < $high ? $item : [continue]}}]
    if {![llength $part]} continue
    set bares [lmap item $part {lindex $item 1}]
    set counts [lmap name $::bins {llength [lmap bare $bares {expr {[bin $bare] eq $name ? 1 : [continue]}}]}]
    line [format "%-22s %8d %10.1f %10.1f %s" [format "skew %s to %s ps" [expr {$low < -1e8 ? "" : int($low)}] [expr {$high > 1e8 ? "" : int($high)}]] \
      [llength $part] [expr {[tcl::mathop::+ {*}$bares] / double([llength $part])}] [tcl::mathfunc::min {*}$bares] \
      [join [lmap count $counts {format %-9d $count}] " "]]
  }
}
skew_table "scan links" [lmap row $rows {expr {[lindex $row 9] > 0 && ![string match scan_in* [lindex $row 1]] ? [list [lindex $row 6] [lindex $row 12]] : [continue]}}]
skew_table "register pins" [lmap row $data_rows {expr {[lindex $row 2] ne "" ? [list [lindex $row 2] [lindex $row 6]] : [continue]}}]

# TABLES
line ""
line [format "%-5s %-60s %-60s %4s %6s %5s %8s %8s %4s %4s %8s %8s %8s %8s %8s" chain launch capture same common depth skew unshared buffers hold delay slack bare estimated "bare est"]
foreach row $rows {
  puts $report [format "%-5d %-60s %-60s %4d %6d %5d %8.1f %8.1f %4d %4d %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
line ""
line [format "%-70s %4s %8s %8s %8s %8s %8s  %s" "register pin" hold skew slack bare estimated "bare est" start]
foreach row $data_rows {
  lassign $row pin count skew slack start kind bare estimated estimated_bare
  puts $report [format "%-70s %4d %8s %8.1f %8.1f %8.1f %8.1f  %s" $pin $count [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
    $slack $bare $estimated $estimated_bare $start]
}
close $report
