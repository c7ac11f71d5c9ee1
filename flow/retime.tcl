source [file join [file dirname [file normalize [info script]]] load.tcl]

# A routed layout is timed at another core period. The functional constraints are copied with only the period of
# clk changed, and read after the parasitics, since the port delays count from the mean clock arrival.
set period $::env(RETIME_PERIOD)
set name $::env(RETIME_NAME)
set source_sdc [file normalize $::env(SDC_FILE)]
set file [open $source_sdc]
set text [read $file]
close $file
if {![regsub {create_clock -name clk -period \d+} $text "create_clock -name clk -period $period" text]} {
  error "no clk period in $source_sdc"
}
set constraints_dir [file dirname $source_sdc]
if {![regsub {set constraints \[[^\n]*\]} $text "set constraints $constraints_dir" text]} {
  error "no constraints folder in $source_sdc"
}
set sdc [file join $reports_dir ${name}_func.sdc]
set file [open $sdc w]
puts -nonewline $file $text
close $file

set corners slow
set ::clock_tree_built 1
read_libraries $corners
read_db $::env(RETIME_ODB)
source [file join $platform_dir setRC.tcl]
read_spef -corner slow $::env(RETIME_SPEF)
set ::env(SDC_FILE) $sdc
read_constraints

report_corner_timing $name
