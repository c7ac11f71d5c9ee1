set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

proc read_libraries {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc open_stage {previous} {
  read_libraries
  read_db [file join $::results_dir $previous.odb]
  read_constraints
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db [file join $::results_dir $stage.odb]
  write_def [file join $::results_dir $stage.def]
  write_verilog [file join $::results_dir $stage.v]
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

proc check_endpoints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "some endpoints are not timed"
  }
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
