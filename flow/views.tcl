source [file join [file dirname [file normalize [info script]]] load.tcl]

set design $::env(DESIGN_NAME)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
file mkdir $views_dir

# The flow's corners are SS and FF. The typical view takes the same cells at TT, and the slow parasitics, because the
# kit has one set of extraction rules.
dict set corner_liberty typical [string map {_SS_ _TT_} [dict get $corner_liberty slow]]
set view_corners {ss slow tt typical ff fast}
set view_parasitics {ss slow tt slow ff fast}

if {$step eq "floorplan"} {

  # FLOORPLAN
  # The integrator's floorplan is the floorplan stage with its pins, taps and grid. The standard cells are not
  # placed yet at that stage and are left out, with the nets that only they joined.
  read_libraries
  read_db [file join $results_dir power.odb]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  write_def $views_dir/${design}_floorplan.def

} elseif {$step in {func shift}} {

  # BOUNDARY CONSTRAINTS
  # The mode's constraints are read on the routed block and written flat. Port delays in the block count from a
  # register near the mean clock arrival. The integrator cannot name that register, so the reference is dropped and
  # the delays count from the clock edge at the block's registers, which the timing model's insertion delay gives.
  # The derates of the SRAMs stay inside the timing model.
  set ::clock_tree_built 1
  open_stage eco slow
  set spef $final_dir/${design}_slow.spef
  read_spef $spef
  read_constraints
  read_spef $spef
  set written $views_dir/${design}_$step.sdc.written
  write_sdc -no_timestamp $written

  set file [open $written]
  set lines [split [read $file] \n]
  close $file
  file delete $written
  set out [open $views_dir/${design}_$step.sdc w]
  puts $out [lindex $lines 0]
  puts $out "# Mode $step of $design at its boundary, in ps. Port delays count from the clock edge at the block's"
  puts $out "# registers, which follows the edge at the clock port by the insertion delay of the timing model."
  foreach line [lrange $lines 1 end] {
    if {[string match {*get_lib_cells*} $line]} continue
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\] } $line {} line
    puts $out $line
  }
  close $out

} elseif {[dict exists $view_corners $step]} {

  # TIMING MODEL
  # One corner is loaded at a time, since with several the fast view takes the slow clock-to-output.
  set corner [dict get $view_corners $step]
  set ::clock_tree_built 1
  open_stage eco [list $corner]
  set spef $final_dir/${design}_[dict get $view_parasitics $step].spef
  read_spef $spef
  read_constraints
  read_spef $spef

  set written $views_dir/${design}_$step.lib.written
  write_timing_model -library_name ${design}_$step -cell_name $design $written

  # The SRAM caveat goes into the header and into the library's comment, where a reader of either will find it.
  set note "Estimate: the 24 SRAM macros inside have only an uncharacterized typical view, which serves every\
corner with a 10% derate."
  set file [open $written]
  set text [read $file]
  close $file
  file delete $written
  if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
    error "the timing model has no library comment"
  }
  set first [string first \n $text]
  set out [open $views_dir/${design}_$step.lib w]
  puts -nonewline $out "[string range $text 0 $first]/* $note */\n[string range $text [expr {$first + 1}] end]"
  close $out

  if {$step eq "ss"} {

    # ABSTRACT
    # The written abstract is kept for its pins and its M8 straps. Its own obstructions grow the shapes and leave
    # tracks free between them, and on M9 they cover the supply pins. With -bloat_occupied_layers every layer is
    # closed over the whole die, the signal and supply pins with it. So M1 to M7 are closed here over the whole die
    # except a notch at each pin, and M9 is left to the supply pins. The notch is two pitches of its layer wider than
    # the pin on every side: the router keeps the wide-metal spacing (72 nm on M4 to M7) from an obstruction, and with
    # one pitch it found no access point on M4 and M7.
    set written $views_dir/$design.lef.written
    write_abstract_lef $written
    set file [open $written]
    set text [read $file]
    close $file
    file delete $written
    set obs_start [string first "\n  OBS\n" $text]
    set obs_end [string first "\n  END\nEND $design" $text]
    if {$obs_start < 0 || $obs_end < 0} {
      error "the written abstract has no obstruction section"
    }

    set m8 {}
    set layer {}
    foreach line [split [string range $text $obs_start $obs_end] \n] {
      if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
      if {$layer eq "M8" && [string match *RECT* $line]} {
        lappend m8 $line
      }
    }
    if {![llength $m8]} {
      error "the written abstract has no M8 straps"
    }

    # Pin notches by layer and edge: {start end depth} along the edge, in database units.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set notches [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set tech_layer [$box getTechLayer]
          set clearance [expr {2 * [$tech_layer getPitch]}]
          if {[$box yMax] == $height} {
            dict lappend notches [list [$tech_layer getName] north] \
              [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box dy] + $clearance}]]
          } elseif {[$box xMin] == [$die xMin]} {
            dict lappend notches [list [$tech_layer getName] west] \
              [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}] [expr {[$box dx] + $clearance}]]
          } else {
            error "pin [$bterm getName] is on neither the north nor the west edge"
          }
        }
      }
    }

    proc micron {value} {
      format %.3f [expr {$value / double($::dbu)}]
    }
    proc rect {x0 y0 x1 y1} {
      if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
      }
      return [list "     RECT  [micron $x0] [micron $y0] [micron $x1] [micron $y1] ;"]
    }

    set obs [list "  OBS"]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
      set north [expr {[dict exists $notches [list $name north]] ? [dict get $notches [list $name north]] : {}}]
      set west [expr {[dict exists $notches [list $name west]] ? [dict get $notches [list $name west]] : {}}]
      set north_depth [tcl::mathfunc::max 0 {*}[lmap notch $north {lindex $notch 2}]]
      set west_depth [tcl::mathfunc::max 0 {*}[lmap notch $west {lindex $notch 2}]]
      set strip_bottom [expr {$height - $north_depth}]

      lappend obs "    LAYER $name ;"
      lappend obs {*}[rect $west_depth 0 $width $strip_bottom]
      set x 0
      foreach notch [lsort -integer -index 0 $north] {
        lassign $notch start end depth
        lappend obs {*}[rect $x $strip_bottom $start $height]
        lappend obs {*}[rect [expr {max($x, $start)}] $strip_bottom $end [expr {$height - $depth}]]
        set x [expr {max($x, $end)}]
      }
      lappend obs {*}[rect $x $strip_bottom $width $height]
      set y 0
      foreach notch [lsort -integer -index 0 $west] {
        lassign $notch start end depth
        set start [expr {min($start, $strip_bottom)}]
        set end [expr {min($end, $strip_bottom)}]
        lappend obs {*}[rect 0 $y $west_depth $start]
        lappend obs {*}[rect $depth [expr {max($y, $start)}] $west_depth $end]
        set y [expr {max($y, $end)}]
      }
      lappend obs {*}[rect 0 $y $west_depth $strip_bottom]
    }
    lappend obs "    LAYER M8 ;" {*}$m8

    set out [open $views_dir/$design.lef w]
    puts -nonewline $out "[string range $text 0 $obs_start][join $obs \n][string range $text $obs_end end]"
    close $out
  }

} else {
  error "unknown view step $step"
}
