# Setup at SS and hold at SS and FF through each net of a list, and the worst port inputs, on the timing already
# loaded. A net that the layout lacks is listed as absent.
proc report_touched {nets_file report} {
  set channel [open $nets_file]
  set nets [split [string trim [read $channel]] "\n"]
  close $channel
  set table [open $report w]
  puts $table [format "%-28s %10s %10s %10s" net "setup SS" "hold SS" "hold FF"]
  foreach net_name $nets {
    set net [get_nets -quiet $net_name]
    if {![llength $net]} {
      puts $table [format "%-28s %10s %10s %10s" $net_name absent absent absent]
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} {
      puts $table [format "%-28s %10s %10s %10s" $net_name - - -]
      continue
    }
    set row [list $net_name]
    foreach {delay corner} {max slow min slow min fast} {
      set paths [find_timing_paths -through $pins -path_delay $delay -scene $corner -group_path_count 1]
      lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $table [format "%-28s %10s %10s %10s" {*}$row]
  }
  puts $table ""
  puts $table "worst port inputs, setup at SS"
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -scene slow -group_path_count 10 \
      -endpoint_path_count 1] {
    puts $table [format "%-24s %-52s %8.2f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $table
}
