source [file join [file dirname [file normalize [info script]]] settings.tcl]

# PARASITICS AS SIGN-OFF EXTRACTS THEM
# OpenROAD's extractor on the DEF, with the cuts' resistance from the platform's RC settings (V9 as V8). The
# router's own extraction read the clock tree 2% fast and single port nets up to 10% off in load, which put
# port-input setup up to 9 ps from sign-off on release 1.4.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
