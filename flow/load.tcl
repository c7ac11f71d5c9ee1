set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir path_classes.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# Placement times the slow corner alone. The stages from the clock tree on name their corners.
proc read_libraries {{corners {}}} {
  if {![llength $corners]} {
    foreach lib $::liberty_files {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_liberty $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Once the tree exists, a stage reads the constraints itself after its first parasitics, because the port delays
# count from the register nearest the mean arrival, which the wires decide.
proc open_stage {previous {corners {}}} {
  read_libraries $corners
  read_db [file join $::results_dir $previous.odb]
  if {![info exists ::clock_tree_built]} {
    read_constraints
  }
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Setup and hold at each corner go into a short summary of the stage, and the worst paths into its own report.
proc report_corner_timing {stage} {
  set table [open [file join $::reports_dir ${stage}_slack.txt] w]
  foreach corner $::corners {
    set line [format "%-14s %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  tns %10.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $line
    puts $table $line
  }
  close $table
  set paths [file join $::reports_dir ${stage}_timing.txt]
  report_checks -path_delay max -scenes [lindex $::corners 0] -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
  foreach corner $::corners {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
  }
  report_path_classes $stage [lindex $::corners 0]
}

# Routed wires are extracted as sign-off extracts them, by OpenROAD's extractor on a DEF of the database as it
# stands, since the router's own extraction read the clock tree about 2% fast and single port nets up to 10% light.
# The kit has one set of rules, so every corner reads the same file.
proc read_extracted {file {def ""}} {
  set stem [file rootname $file]
  if {$def eq ""} {
    set def $stem.def
    write_def $def
  }
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$file openroad -no_splash -no_init -threads 1 -exit \
    [file join $::flow_dir extract.tcl] > ${stem}_extract.log 2>@1
  read_corner_spef $file
}

proc read_corner_spef {file} {
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}

proc save_stage {stage} {
  if {$stage in $::spare_stages} {
    check_spares $stage
  }
  write_db [file join $::results_dir $stage.odb]
  write_def [file join $::results_dir $stage.def]
  write_verilog [file join $::results_dir $stage.v]
}

# SPARES
# Every stage after the spares' own saves its database only with each spare as that stage left it: same master,
# place, orientation, status and tie net on every input but the flops' clock pins.
set spare_stages {scan_stitch repair detail_place cts scan_order cts_repair global_route fill detail_route eco final}

proc spare_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
      }
    }
    lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst isDoNotTouch] $pins]
  }
  return [lsort -index 0 $state]
}

proc record_spares {file} {
  set channel [open $file w]
  puts $channel [join [spare_state] "\n"]
  close $channel
}

# A spare flop's clock pin is on clk until the tree is built, and on a leaf of the tree after it.
proc check_spare_clocks {stage} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set built [expr {[lsearch -exact $::spare_stages $stage] >= [lsearch -exact $::spare_stages cts]}]
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp "^$::spare_prefix\\d+_flop_\\d+\$" [$inst getName]]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "spares: the clock pin of [$inst getName] is open"
    }
    set driver [$net getFirstOutput]
    if {!$built && $net ne $root} {
      error "spares: [$inst getName] is clocked by [$net getName], not by clk"
    }
    if {$built && ($net eq $root || [$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]])} {
      error "spares: [$inst getName] is clocked by [$net getName], which is no leaf of the tree"
    }
  }
  if {!$flops} {
    error "spares: no spare flops"
  }
}

proc check_spares {{stage ""}} {
  set recorded [split [string trim [read [set channel [open [file join $::results_dir spares.txt]]]]] "\n"]
  close $channel
  set now [spare_state]
  if {[llength $recorded] != [llength $now]} {
    error "spares: [llength $now] spare cells, [llength $recorded] inserted"
  }
  foreach old $recorded new $now {
    if {$old ne $new} {
      error "spares: [lindex $old 0] changed from {$old} to {$new}"
    }
  }
  if {$stage ne ""} {
    check_spare_clocks $stage
  }
  puts "Spares: [llength $now] cells as inserted"
}

# CONSTRAINT CHECKS
# Every query of the constraints is repeated pattern by pattern, so a name that matches nothing fails the stage even
# where the other names of the same query match.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    interp alias {} ::$query {} ::checked_query $query
  }
  set ::unmatched {}
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }
  foreach item [lsort -unique $::unmatched] {
    puts "Error: the constraint query '$item' matches nothing"
  }
  if {[llength $::unmatched]} {
    error "constraints name objects that do not exist"
  }
}

proc checked_query {query args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -glob -- $word {
      -quiet { return [::unchecked_$query {*}$args] }
      -of_objects { return [::unchecked_$query {*}$args] }
      -filter -
      -hsc { lappend options $word [lindex $args [incr i]] }
      -* { lappend options $word }
      default { lappend patterns {*}$word }
    }
  }
  foreach pattern $patterns {
    if {![llength [::unchecked_$query -quiet {*}$options $pattern]]} {
      lappend ::unmatched "$query $pattern"
    }
  }
  return [::unchecked_$query {*}$args]
}

# The spare flops have their clock pins tied low until a fix uses them, so they are the only unclocked registers
# allowed. Every other finding fails the stage.
proc check_endpoints {} {
  sta::with_output_to_variable report {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock]
  }
  if {$clean} {
    return
  }
  set spares 0
  set failed 0
  set section ""
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb section]} continue
    if {$section eq "unclocked register/latch pins" && [regexp "^\\s+$::spare_prefix\\d+_flop_\\d+/CLK\$" $line]} {
      incr spares
      continue
    }
    puts $line
    incr failed
  }
  if {$failed || !$spares} {
    puts $report
    error "some endpoints are not timed"
  }
  puts "Endpoints: every one timed but the clock pins of $spares spare flops, which are tied low"
}

# PORT BUFFERS
# Every port that switches keeps a buffer of its own. Repairs can fold the buffer of an input into logic, so any
# input whose net reaches more than buffers gets a new one, and then every port net is kept out of later repairs.
# Hold buffers then go behind the port buffer.
proc keep_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend loads [sta::db_to_sta_pin $iterm]
        }
      }
      if {[llength $loads]} {
        insert_buffer -buffer_cell $::port_buffer -load_pins $loads -buffer_name port_buffer -net_name port_net
        incr added
      }
    }
    $net setDoNotTouch 1
  }
  puts "Port buffers: $added inputs buffered again, every port net kept"
}

# LAYOUT CHECKS
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {[incr open] <= 20} {
          puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  set boxes {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {![$inst isFixed]} {
      lappend problems "is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "lies outside the core"
    }
    if {$grid > 1 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      lappend problems "is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend problems "overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach problem $problems {
      puts "Error: macro $name $problem"
      incr illegal
    }
  }
  if {$illegal} {
    error "$illegal macro placement faults"
  }
}
