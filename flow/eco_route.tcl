source [file join [file dirname [file normalize [info script]]] settings.tcl]

# METAL-ONLY ECO: ROUTING
# A scratch session from the DEF in which every net but the changed ones is special wiring. The router lays the
# changed nets alone, on the layers that the change may use, around wires that it cannot move.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(ECO_HELD_DEF)

set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $route_iterations -verbose 1
write_def $::env(ECO_ROUTED_DEF)
