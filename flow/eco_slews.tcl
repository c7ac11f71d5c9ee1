source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SLEW_SPEF)
set_propagated_clock [all_clocks]

# A design-wide limit below the cells' own limits lists every pin that comes near them.
set_max_transition [expr {$eco_slew_share * 320.0}] [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set drivers [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+} $line -> name slew]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
  }
}
set out [open $::env(SLEW_LIST) w]
dict for {name slew} $drivers {
  puts $out "$name $slew"
}
close $out
puts "eco slews: [dict size $drivers] drivers of pins over [expr {$eco_slew_share * 320.0}] ps"
