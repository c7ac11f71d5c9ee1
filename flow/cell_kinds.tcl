set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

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
read_def $::env(CELL_KINDS_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# Names are compared without their escapes, which the netlist and the DEF write differently.
proc plain {name} {
  string map {\\ {}} [string trim $name]
}

# SYNTHESIZED NETLIST
set synthesized [dict create]
set netlist [open $::env(CELL_KINDS_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name]} continue
  if {$cell in {module input output inout wire assign reg}} continue
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    fail "no layout for the synthesized cell $cell"
    continue
  }
  if {[$master isBlock]} continue
  dict set synthesized [plain $name] $master
}
close $netlist

# The ECO stage lists the drivers that it sized up for their slew.
set eco_sized [dict create]
set list [open $::env(CELL_KINDS_SLEWS)]
foreach line [split [read $list] "\n"] {
  if {[llength $line]} {
    dict set eco_sized [plain [lindex $line 0]] 1
  }
}
close $list

# KINDS
# Every placed cell must match exactly one of these. Cells that repair added are told apart by the names that
# each repair gives them, and the clock tree by the clock net that it drives. A driver that the ECO sized up for
# its slew leaves the kind it had. Tie cells come from the electrical repair, which gives each load of a crowded
# tie a tie of its own under the load's name.
set kinds {
  kept       "synthesized, kept at its master"
  resized    "synthesized, resized"
  scan       "scan flop swaps"
  clock      "clock tree"
  hold       "hold buffers"
  repair     "setup and electrical repair"
  port       "port buffers"
  eco        "ECO slew resizes"
  tie        "others (tie cells)"
  spare      "spare cells"
}
set physical {taps taps fill "fill and decap" macros macros}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc matches {inst name master} {
  set found {}
  set from ""
  if {[dict exists $::synthesized $name]} {
    set from [[dict get $::synthesized $name] getName]
  }
  set to [$master getName]
  if {[dict exists $::eco_sized $name]} {
    lappend found eco
  } elseif {$from ne ""} {
    if {[string match DFF* $from] && [string match SDF* $to]} {
      lappend found scan
    } elseif {$from eq $to} {
      lappend found kept
    } else {
      lappend found resized
    }
  } elseif {[regexp {^(rebuffer|load_slew|remap|wire)\d+$} $name]} {
    lappend found repair
  }
  if {$from eq "" && [drives_clock $inst]} {
    lappend found clock
  }
  set eco [dict exists $::eco_sized $name]
  if {!$eco && [regexp {^hold\d+$} $name]} {
    lappend found hold
  }
  if {!$eco && [regexp {^(input|output|port_buffer)\d+$} $name]} {
    lappend found port
  }
  if {[string match $::spare_prefix* $name]} {
    return spare
  }
  if {$from eq "" && [string match TIE* $to]} {
    lappend found tie
  }
  return $found
}

set count [dict create]
set area [dict create]
set change [dict create]
foreach {kind label} [concat $kinds $physical] {
  dict set count $kind 0
  dict set area $kind 0.0
  dict set change $kind 0.0
}
set unclassified 0
set clock_parts [dict create]
set clock_idle 0
set repair_parts [dict create]
set port_parts [dict create]
set scan_twin_change 0.0
set placed [dict create]
set hold_cells {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set found macros
  } elseif {$master_name eq $tap_master} {
    set found taps
  } elseif {$master_name in $filler_masters} {
    set found fill
  } else {
    set found [matches $inst $name $master]
    dict set placed $name 1
  }
  if {[llength $found] != 1} {
    if {[incr unclassified] <= 20} {
      puts "Error: $name ($master_name) is of [expr {[llength $found] ? [join $found { and }] : {no kind}}]"
    }
    continue
  }
  set kind [lindex $found 0]
  set cell_area [master_area $master]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
  if {[dict exists $synthesized $name]} {
    set before [master_area [dict get $synthesized $name]]
    dict set change $kind [expr {[dict get $change $kind] + $cell_area - $before}]
    if {$kind eq "scan"} {
      regexp {^(DFF\w+x\d)_(ASAP7_75t_\w+)$} [[dict get $synthesized $name] getName] -> flop flavor
      set twin [$db findMaster [dict get $scan_flop_map $flop]_$flavor]
      set scan_twin_change [expr {$scan_twin_change + [master_area $twin] - $before}]
    }
  } elseif {$kind ni {taps fill macros}} {
    dict set change $kind [expr {[dict get $change $kind] + $cell_area}]
  }

  switch $kind {
    clock {
      # Names of the tree stage: the trunk and the port branch's root, the branches of the SRAMs, the stages of
      # the port branch and of the port register gates, and the tree builder's buffers below the slices.
      switch -regexp -- $name {
        {^clock_(feed_\d+|trunk|(slices|branch)_\d+_\d+|slice_\d+|port)$} { set part "trunk and port branch root" }
        {_u_ram_clock_buffer_\d+$} { set part "SRAM branches" }
        {^clock_port_clock_buffer_\d+$} { set part "port branch stages" }
        {_clock_buffer_\d+$} { set part "port register gate feeds" }
        default { set part "tree builder" }
      }
      dict incr clock_parts $part
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
        incr clock_idle
      }
    }
    repair {
      regexp {^([a-z_]+)\d+$} $name -> prefix
      dict incr repair_parts $prefix
    }
    port {
      regexp {^([a-z_]+)\d+$} $name -> prefix
      dict incr port_parts $prefix
    }
    hold {
      lappend hold_cells $inst
    }
  }
}
if {$unclassified} {
  fail "$unclassified cells are of no kind or of more than one"
}

# HOLD CHAINS
# Each hold buffer is counted at the pin where its chain of hold buffers ends.
proc hold_end {inst} {
  set seen 0
  while {[incr seen] < 100} {
    set net [[$inst findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold\d+$} [$load getName]]} {
        set next $load
        continue
      }
      set master [$load getMaster]
      if {[$master isBlock]} {
        return "SRAM inputs"
      }
      if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        return "register [[$iterm getMTerm] getName] pins"
      }
      return "logic and port buffers"
    }
    if {$next eq ""} {
      return "ports"
    }
    set inst $next
  }
  return "unfinished chains"
}
set hold_ends [dict create]
foreach inst $hold_cells {
  dict incr hold_ends [hold_end $inst]
}

# REMOVED
# Synthesized cells that repair took out, and the buffers on the scan outputs that the scan swap removed.
set removed 0
set removed_area 0.0
dict for {name master} $synthesized {
  if {![dict exists $placed $name]} {
    incr removed
    set removed_area [expr {$removed_area + [master_area $master]}]
  }
}
set synthesized_area 0.0
foreach master [dict values $synthesized] {
  set synthesized_area [expr {$synthesized_area + [master_area $master]}]
}

# TOTALS
set total_count 0
set total_area 0.0
foreach {kind label} $kinds {
  incr total_count [dict get $count $kind]
  set total_area [expr {$total_area + [dict get $area $kind]}]
}
set summary [open $::env(CELL_KINDS_SUMMARY)]
set text [read $summary]
close $summary
if {![regexp {cells (\d+), cell area ([\d.]+) um2} $text -> final_count final_area]} {
  fail "no cell count in $::env(CELL_KINDS_SUMMARY)"
} else {
  if {$total_count != $final_count} {
    fail "the kinds hold $total_count cells, the final layout $final_count"
  }
  if {abs($total_area - $final_area) > 0.05} {
    fail [format "the kinds hold %.1f um2, the final layout %.1f um2" $total_area $final_area]
  }
}

# REPORT
set report [open $::env(CELL_KINDS_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "layout $::env(CELL_KINDS_DEF)"
line "synthesized netlist $::env(CELL_KINDS_SYNTH): [dict size $synthesized] cells [format %.1f $synthesized_area] um2"
line ""
line [format "%-32s %8s %10s %10s" kind cells "area um2" "added um2"]
foreach {kind label} $kinds {
  line [format "%-32s %8d %10.1f %+10.1f" $label [dict get $count $kind] [dict get $area $kind] [dict get $change $kind]]
}
line [format "%-32s %8d %10s %+10.1f" "synthesized, removed" -$removed "" -$removed_area]
line [format "%-32s %8d %10.1f %+10.1f" "placed cells" $total_count $total_area [expr {$total_area - $synthesized_area}]]
foreach {kind label} $physical {
  line [format "%-32s %8d %10.1f" $label [dict get $count $kind] [dict get $area $kind]]
}
line ""
line [format "scan flop swaps: %+.1f um2 to the scan twin of the synthesized flop, %+.1f um2 by later sizing" \
  $scan_twin_change [expr {[dict get $change scan] - $scan_twin_change}]]
line "clock tree: [join [lmap {part cells} $clock_parts {format {%s %d} $part $cells}] {, }]; $clock_idle drive nothing"
line "setup and electrical repair: [join [lmap {part cells} $repair_parts {format {%s %d} $part $cells}] {, }]"
line "port buffers: [join [lmap {part cells} $port_parts {format {%s %d} $part $cells}] {, }]"
line "hold buffers by where their chain ends: [join [lmap {part cells} $hold_ends {format {%s %d} $part $cells}] {, }]"
close $report

if {$failures} {
  puts "cell kinds: $failures failures"
  exit 1
}
puts "cell kinds: passed"
