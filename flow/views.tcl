source [file join [file dirname [file normalize [info script]]] load.tcl]

# One corner is loaded at a time, since with several the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
open_stage eco [list $corner]
read_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_constraints
read_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME)_$corner.spef

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views_dir/$::env(DESIGN_NAME)_$corner.lib

# The abstract and the constraints are the same at every corner and come with the first.
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef $views_dir/$::env(DESIGN_NAME).lef
  write_sdc -no_timestamp $views_dir/$::env(DESIGN_NAME).sdc
}
