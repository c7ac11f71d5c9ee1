source [file join [file dirname [file normalize [info script]]] load.tcl]

# LAYOUT AND PARASITICS
set final_dir $::env(FINAL_DIR)
set corners slow
set ::clock_tree_built 1
read_libraries $corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $final_dir/$::env(DESIGN_NAME).def
set spef $final_dir/$::env(DESIGN_NAME)_slow.spef
read_corner_spef $spef
read_constraints
read_corner_spef $spef

# WORST SETUP PATH WITH AND WITHOUT THE DERATES
# The loss is the slack that the 5% derates (10% on the SRAMs) take from the worst path at SS, clock and data
# together, with the common clock path credited as the timer credits it.
proc worst_path {} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]
}
lassign [worst_path] from to derated
unset_timing_derate
proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  expr {[llength $port] ? $port : [get_pins $name]}
}
set path [lindex [find_timing_paths -path_delay max -scenes slow -from [pin_or_port $from] -to [pin_or_port $to]] 0]
if {$path eq ""} {
  error "ocv loss: no path from $from to $to without derates"
}
set plain [get_property $path slack]
set line [format "ocv loss at SS: worst setup path %s -> %s, %+.1f ps derated, %+.1f ps without derates, loss %.1f ps" \
  $from $to $derated $plain [expr {$plain - $derated}]]
puts $line
set report [open $::env(OCV_REPORT) w]
puts $report $line
close $report
