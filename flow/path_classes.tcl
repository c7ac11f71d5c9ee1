# PATH CLASSES
# Setup paths at the first corner are sorted by the cycle that they belong to, taken from the names of their start
# and end points. The first class that matches takes the path, so the SRAM cycles and the hops come ahead of the
# units that they pass through.
set path_classes {
  "tag compare"          {*u_tag.u_ram/*}                        {*}
  "byte merge"           {*u_data?.u_ram/* *u_mask.u_ram/*}      {*}
  "write hop"            {u_ingress.bus_*}                        {g_bank*}
  "return hop"           {g_bank*.ret_*}                          {*}
  "lookup port compare"  {wr_addr* lk_req_addr*}                  {u_lookup.waiting*}
  "port inputs"          {<input>}                                {*}
  "port outputs"         {*}                                      {<output>}
  "drain picker"         {*}                                      {u_drain.*}
  "ingress"              {*}                                      {u_ingress.*}
  "lookup"               {*}                                      {u_lookup.*}
  "epoch"                {*}                                      {u_epoch.*}
  "bank state"           {*}                                      {g_bank*}
  "other"                {*}                                      {*}
}

proc path_class {start end start_port end_port} {
  foreach {name starts ends} $::path_classes {
    set start_match 0
    foreach pattern $starts {
      if {($pattern eq "<input>" && $start_port) || [string match $pattern $start]} {
        set start_match 1
      }
    }
    set end_match 0
    foreach pattern $ends {
      if {($pattern eq "<output>" && $end_port) || [string match $pattern $end]} {
        set end_match 1
      }
    }
    if {$start_match && $end_match} {
      return $name
    }
  }
  return other
}

# Time in cells and on wires along one path, the cell count and the distance that its wires cover.
proc path_split {path_end} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set cell_delay 0.0
  set wire_delay 0.0
  set distance 0.0
  set levels 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set iterm [sta::sta_to_db_pin $pin]
    set xy [expr {$iterm eq "NULL" ? "" : [lrange [$iterm getAvgXY] 1 2]}]
    if {$previous ne ""} {
      lassign $previous last_arrival last_xy last_output
      if {$last_output} {
        set wire_delay [expr {$wire_delay + $arrival - $last_arrival}]
        if {$xy ne "" && $last_xy ne ""} {
          set distance [expr {$distance + (abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])) / $dbu}]
        }
      } else {
        set cell_delay [expr {$cell_delay + $arrival - $last_arrival}]
        incr levels
      }
    }
    set output [expr {[get_property $pin direction] eq "output" || ($iterm eq "NULL" && [get_property $pin direction] eq "input")}]
    set previous [list $arrival $xy $output]
  }
  return [list $levels $cell_delay $wire_delay $distance]
}

# Every endpoint within the window of its worst path is classed. The table gives, for each class, the failing
# endpoints, the worst slack and the make-up of the worst path, and the report beside it holds that path in full.
proc report_path_classes {stage {corner ""} {window 150.0}} {
  set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set ends [find_timing_paths -path_delay max {*}$scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window]
  set worst [dict create]
  set failing [dict create]
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set class [path_class $start_name $end_name [get_property $start is_port] [get_property $end is_port]]
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      dict incr failing $class
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $path_end $start_name $end_name]
    }
  }

  set period [get_property [get_clocks clk] period]
  set table [open [file join $::reports_dir ${stage}_classes.txt] w]
  set paths [file join $::reports_dir ${stage}_class_paths.txt]
  close [open $paths w]
  puts $table [format "%s%s, clk period %.0f ps, endpoints within %.0f ps: %d" $stage [expr {$corner eq "" ? "" : " at $corner"}] $period $window [llength $ends]]
  puts $table [format "%-20s %7s %8s %6s %6s %6s %6s  %s" class failing worst levels cells wires um "worst path"]
  foreach {class starts ends_pattern} $::path_classes {
    if {![dict exists $worst $class]} {
      puts $table [format "%-20s %7d %8s" $class 0 "> $window"]
      continue
    }
    lassign [dict get $worst $class] slack path_end start_name end_name
    lassign [path_split $path_end] levels cell_delay wire_delay distance
    set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts $table [format "%-20s %7d %8.1f %6d %6.0f %6.0f %6.0f  %s -> %s" $class $count $slack $levels $cell_delay \
      $wire_delay $distance $start_name $end_name]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]
    report_checks -path_delay max {*}$scene -from $from -to $end -fields {slew cap fanout} -digits 1 >> $paths
  }
  close $table
  puts [read [set file [open [file join $::reports_dir ${stage}_classes.txt]]]]
  close $file
}
