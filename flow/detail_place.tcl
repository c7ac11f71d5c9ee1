source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage repair

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies

save_stage detail_place
