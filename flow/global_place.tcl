source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage scan_swap
check_macros

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# CHECKS
# Endpoints are checked again once the chains are stitched, because the scan inputs are open until then.
check_supplies

save_stage global_place
