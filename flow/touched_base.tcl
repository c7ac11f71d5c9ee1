source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir touched.tcl]

# TOUCHED PATHS BEFORE THE ECO
# The released layout timed on the parasitics that sign-off extracts, through the nets that the ECO changes.
set ::clock_tree_built 1
read_libraries $corners
read_db $::env(TOUCHED_ODB)
source [file join $::platform_dir setRC.tcl]
exec env EXTRACT_DEF=$::env(TOUCHED_DEF) EXTRACT_SPEF=$::env(TOUCHED_SPEF) openroad -no_splash -no_init -threads 1 \
  -exit [file join $flow_dir extract.tcl] > [file rootname $::env(TOUCHED_SPEF)]_extract.log 2>@1
read_corner_spef $::env(TOUCHED_SPEF)
read_constraints
read_corner_spef $::env(TOUCHED_SPEF)
report_corner_timing base
report_touched $::env(ECO_NETS) $::env(TOUCHED_REPORT)
