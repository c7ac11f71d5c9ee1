source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Metal is hidden in the placement picture, since before routing it is only the supply grid, which would cover
# the cells. The routed picture keeps the signal layers and hides M8 and M9, the straps.
set options {}
set metal [expr {[info exists ::env(PICTURE_METAL)] && $::env(PICTURE_METAL)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {$metal && ![regexp {^(M8|M9|V7|V8)$} [$layer getName]]} continue
  lappend options -display_option [list Layers/[$layer getName] false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.5}]
save_image -resolution $resolution {*}$options $::env(PICTURE_FILE)
