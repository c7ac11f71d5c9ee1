# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set data_master fakeram_256x128
set mask_master fakeram_256x64
set tag_master fakeram7_64x256
set macro_masters [list $data_master $mask_master $tag_master]

# Slow corner only. Synthesis maps to LVT first and SLVT where it needs speed.
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

# DFFHQx4 has no scan twin, the fractional sizes crowd the pins, and clock gates come only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# FLOORPLAN
set die_area {0 0 420 210}
set core_margin 2.16
set slices 4
set data_channel 12.0        ;# between the pin edges of a data pair
set south_gap 8.0            ;# least gap from the tag and mask row to the data row
set macro_halo 1.08

# Bank macros are found by instance name: the bank number follows "bank" and the data macro number follows "data".
set bank_pattern {bank\D{0,2}(\d)}
set data_pattern {data\D{0,2}(\d)}

# Macro corners go on a 2.16 um step in y, which is common to the rows (0.27) and the M4 tracks (0.048), so the
# macros' M4 pins land on tracks.
set macro_step_y 2.16

# PINS
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_edge_margin 2.0
set pin_depth 0.1            ;# over the least metal area of M4 to M7 at their least width

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25          ;# a tap every 50 um in a row, offset by half in the next row
set tap_reach 30.0           ;# farthest a cell may stand from a tap

# POWER
set supply_pin_layer M9
set sram_grid_halo 0.5       ;# inside the row halo, so the rails beside a macro still meet a strap
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.60
set place_padding 1          ;# sites on each side of a cell, for the router's pin access

# SCAN
set scan_chains 64
set scan_chains_pclk 1
set scan_chain_limit 450
set scan_band 5.4            ;# height of the serpentine bands that order the flops by place
set scan_flop_map {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set sync_first_stage {(^|\.)meta(\\?\[\d+\\?\])?(\$|$)}

# ROUTING
# M1 is left to the cell pins.
set signal_layers M2-M7
set clock_layers M4-M7
