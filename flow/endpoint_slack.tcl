source [file join [file dirname [file normalize [info script]]] load.tcl]

# SETUP SLACK OF EVERY ENDPOINT
# The final layout at the slow corner, with the parasitics read again after the constraints as the final stage
# does.
set ::clock_tree_built 1
read_libraries {slow}
read_db $::env(SLACK_ODB)
source [file join $::platform_dir setRC.tcl]
read_spef -corner slow $::env(SLACK_SPEF)
read_constraints
read_spef -corner slow $::env(SLACK_SPEF)

set slacks {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  lappend slacks [get_property $path_end slack]
}
set count [llength $slacks]
if {$count == 0} {
  error "endpoint slack: no timed endpoints"
}
set slacks [lsort -real $slacks]
set line [format "endpoint slack at SS: %d endpoints, worst %.1f ps, 10%% %.1f ps, 25%% %.1f ps, median %.1f ps" $count \
  [lindex $slacks 0] [lindex $slacks [expr {$count / 10}]] [lindex $slacks [expr {$count / 4}]] [lindex $slacks [expr {$count / 2}]]]
puts $line
set report [open $::env(SLACK_REPORT) w]
puts $report $line
close $report
