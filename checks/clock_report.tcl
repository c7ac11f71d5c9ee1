set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir liberty_read.tcl]

set mode $::env(CLOCK_MODE)
set process $::env(CLOCK_PROCESS)

# LIMITS
# Port registers must arrive within 5% of the period or 30 ps of the mean, whichever is tighter. The SDC's own
# clock-path slew limit fails the check; sign-off's 60 ps at the typical corner is only reported here.
set port_skew_share 0.05
set port_skew_most 30.0      ;# ps
set typical_slew 60.0        ;# ps

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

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
read_def $::env(CLOCK_DEF)

# CONSTRAINTS
# set_max_transition is wrapped while the SDC is read, to keep the limits that it sets with -clock_path.
set clock_path_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set words [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args} {
    set limit [lindex $words 0]
    set clocks [get_clocks -quiet [lrange $words 1 end]]
    set names [expr {[llength $clocks] ? [lmap clock $clocks {get_name $clock}] : "*"}]
    foreach name $names {
      if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $limit
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# The timer passes no rising edge through a clock gate whose SE pin is held at 1, which leaves every gated register
# out of the shift-mode figures, although sign-off times them. This report therefore lifts the case value on
# scan_en: no clock arrival depends on it but through the gates, and the functional port registers then join the
# ones that the report holds to the mean.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Loads set by the SDC are timed right only once the parasitics are read after them.
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

proc is_macro {cell} {
  expr {[get_property [get_property $cell liberty_cell] name] in $::macro_masters}
}

# CLOCK TREE
# Each clock is followed from its source through every cell that passes it on (buffers, inverters, gates). The
# loads where it stops are the clock pins of registers and macros.
proc trace_tree {clock} {
  set tree [dict create]
  set pending [lmap source [get_property $clock sources] {get_nets [get_full_name $source]}]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set outputs {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      set master [get_property $cell liberty_cell]
      if {[llength $outputs]} {
        set kind [expr {[get_property $master is_buffer] || [get_property $master is_inverter] ? "buffer" : "gate"}]
        foreach output $outputs {
          dict set tree [get_full_name $output] [list $output $kind]
          lappend pending [get_nets -of_objects $output]
        }
      } elseif {[is_macro $cell]} {
        set kind macro
      } else {
        set kind register
      }
      dict set tree [get_full_name $pin] [list $pin $kind]
    }
  }
  return $tree
}

# Parasitics of every net of the tree must be read, or its slews are those of a net without wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated [string map {\\ {}} $driver] 1
  }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "mode $mode, corner $process, layout $::env(CLOCK_DEF)"
puts $report ""
puts $report [format "%-6s %7s %8s %8s %8s %7s %9s %9s %7s" clock sinks mean min max "port" "port min" "port max" limit]

# PORT REGISTERS
# A port register is one that an input with a budget reaches, or that drives such an output.
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set port_clock_pins [dict create]
foreach port [get_ports $budget_ports] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock_pins $cell]} {
      dict set port_clock_pins [dict get $register_clock_pins $cell] 1
    }
  }
}

# INSERTION DELAY AND PORT SKEW
# Arrivals are taken midway between the early and late edge, from the clock's rising edge. Macros and clock gates
# are no sinks of the tree.
set slews {}
set limits [dict create]
set tree_pins 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set tree [trace_tree $clock]
  incr tree_pins [dict size $tree]

  set arrivals [dict create]
  set unclocked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro $cell]} continue
    if {[llength [lmap output [get_pins -of_objects $cell -filter "direction == output"] {
          expr {[sta::is_clock $output] ? 1 : [continue]}}]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e9 || abs($early) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0 - $rise}]
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins see no rising edge of $name, such as [join [lrange $unclocked 0 2] {, }]"
  }
  if {![dict size $arrivals]} {
    fail "clock $name reaches no register"
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]

  set limit [expr {min($port_skew_share * $period, $port_skew_most)}]
  set low 0.0
  set high 0.0
  set ports 0
  set over {}
  dict for {pin time} $arrivals {
    if {![dict exists $port_clock_pins $pin]} continue
    incr ports
    set offset [expr {$time - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    if {abs($offset) > $limit} {
      lappend over [list $offset $pin]
    }
  }
  puts $report [format "%-6s %7d %8.1f %8.1f %8.1f %7d %9.1f %9.1f %7.1f" $name [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $ports $low $high $limit]
  puts [format "clock %s: insertion %.1f ps mean (%.1f to %.1f) over %d registers, %d port registers %.1f to %+.1f ps from the mean, limit %.1f" \
    $name $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] $ports $low $high $limit]
  foreach item [lrange [lsort -real -decreasing -index 0 [lmap item $over {list [expr {abs([lindex $item 0])}] {*}$item}]] 0 9] {
    lassign $item size offset pin
    fail [format "port register %s of %s arrives %+.1f ps from the mean, over %.1f" $pin $name $offset $limit]
  }
  if {[llength $over] > 10} {
    fail "[expr {[llength $over] - 10}] more port registers of $name are over $limit ps"
  }

  # CLOCK PIN SLEW
  set limit ""
  foreach key [list $name *] {
    if {[dict exists $clock_path_limits $key]} {
      set limit [expr {$limit eq "" ? [dict get $clock_path_limits $key] : min($limit, [dict get $clock_path_limits $key])}]
    }
  }
  set over 0
  dict for {pin_name item} $tree {
    lassign $item pin kind
    set slew [get_property $pin slew_max]
    lappend slews [list $slew $pin_name $kind $name]
    if {$limit ne "" && $slew > $limit} {
      if {[incr over] <= 10} {
        fail [format "%s slew %.1f ps at %s (%s), over the SDC's %.1f" $name $slew $pin_name $kind $limit]
      }
    }
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "note: $pin_name of the $name tree drives nothing"
    } elseif {[dict exists $unannotated $pin_name]} {
      fail "clock net [get_full_name $net] of $name has no complete parasitics"
    }
  }
  if {$over > 10} {
    fail "[expr {$over - 10}] more pins of the $name tree are over $limit ps"
  }
  dict set limits $name $limit
}

# WORST SLEW
puts $report ""
puts $report [format "%-6s %-9s %8s  %s" clock kind slew pin]
set worst {}
foreach kind {buffer gate register macro} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [lsearch -all -inline -index 3 [lsearch -all -inline -index 2 $slews $kind] $name]
    if {![llength $found]} continue
    lassign [lindex [lsort -real -decreasing -index 0 $found] 0] slew pin
    puts $report [format "%-6s %-9s %8.1f  %s" $name $kind $slew $pin]
  }
}
lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin kind name
set line [format "worst clock slew %.1f ps at %s (%s of %s) over %d tree pins" $slew $pin $kind $name $tree_pins]
if {$process eq "TT"} {
  append line [format ", sign-off allows %.0f ps at this corner" $typical_slew]
}
set sdc_limits [lmap {clock limit} $limits {expr {$limit eq "" ? [continue] : "$clock $limit ps"}}]
append line [expr {[llength $sdc_limits] ? ", SDC limits: [join $sdc_limits {, }]" : ", no clock-path limit in the SDC"}]
puts $report ""
puts $report $line
puts $line
close $report

if {$failures} {
  puts "clock report $mode $process: $failures failures"
  exit 1
}
puts "clock report $mode $process: passed"
