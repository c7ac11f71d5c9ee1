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
set die_area {0 0 447.12 223.56}  ;# RTL freeze outline, 2:1 from 50% utilization
set core_margin 2.16
set slices 4
set data_channel 21.91       ;# between the pin edges of a data pair: (slice width - 4 data macros) / 2
set south_gap 8.0            ;# least gap from the tag and mask row to the data row
set macro_halo 1.08

# Bank slices are fixed before the layout, and the placement, the reports and the checks all read them from here.
set slice_boxes [dict create]  ;# bank -> west south east north, um
set handle [open [file join [file dirname [file normalize [info script]]] slices.csv]]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  lassign [split $line ,] bank west south east north
  dict set slice_boxes $bank [list $west $south $east $north]
}
close $handle

# Bank macros are found by instance name: the bank number follows "bank" and the data macro number follows "data".
set bank_pattern {bank\D{0,2}(\d)}
set data_pattern {data\D{0,2}(\d)}

# Macro corners go on a 2.16 um step in y, which is common to the rows (0.27) and the M4 tracks (0.048), so the
# macros' M4 pins land on tracks.
set macro_step_y 2.16
set flip_shift_y 0.024       ;# turned over, a macro's M4 pins fall midway between tracks, so it sits half a pitch higher

# PINS
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_edge_margin 2.0
set west_pin_bottom 145.40      ;# um, the released span: 2 um above the halo of the data row as it stood in release 1.5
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

# SPARE CELLS
# Clusters for metal-only fixes go in after global placement. Each kind's inputs are tied to the level that turns
# off its series stack, where the leakage is lowest, and the outputs stay open. Each cluster's mix follows the cell
# kinds in the cones of the control registers, with more inverters and buffers and fewer OAI22 and NOR2 after the
# release 1.5 fix, which took 9 inverters and 2 buffers of its 27 spares and no OAI22.
set spare_prefix spare_
set spare_reach 40.0         ;# um, Manhattan, from every register to a spare of each kind on the final layout
set spare_aim 30.0           ;# um at insertion, so that later moves of the registers stay within the reach (9 um on r16-2)
set spare_cells {
  inv   INVx2_ASAP7_75t_L   5 low
  nand2 NAND2x1_ASAP7_75t_L 3 low
  nor2  NOR2x1_ASAP7_75t_L  3 high
  aoi22 AOI22x1_ASAP7_75t_L 2 low
  oai22 OAI22x1_ASAP7_75t_L 3 high
  xor2  XOR2x1_ASAP7_75t_L  1 low
  buf   BUFx4_ASAP7_75t_L   2 low
  flop  SDFHx1_ASAP7_75t_L  2 low
}
set spare_ties {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}

# SCAN
set scan_chains 64
set scan_chains_pclk 1
set scan_chain_limit 450
set scan_anchor_pattern {u_ingress.g_entry*.data*} ;# flops that start and end the clk chains
set scan_band 5.4            ;# height of the serpentine bands that order the flops by place
set scan_subtree_levels 3    ;# clock tree levels above a leaf whose flops a chain keeps together
set scan_flop_map {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set sync_first_stage {(^|\.)meta(\\?\[\d+\\?\])?(\$|$)}

# ROUTING
# M1 is left to the cell pins.
set signal_layers M2-M7
set clock_layers M6-M7

# CORNERS
# From the clock tree on, setup is timed at SS and hold at SS and FF. The SRAMs have only a typical view, which
# serves both corners under its own 10% derate.
set corner_processes {slow SS fast FF}
set corners [dict keys $corner_processes]
set corner_liberty [dict create]
foreach {corner process} $corner_processes {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  dict set corner_liberty $corner $files
}
set extraction_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_path_aim 58        ;# ps at SS on estimated wires at every tree pin; 60 gave 70.1 ps on sign-off's parasitics in release 1.5
set clock_wire_layer M5
set clock_slew 55            ;# ps at SS on register clock pins, under the 60 ps that sign-off allows at TT
set clock_skew 40            ;# ps, so that routing leaves the port registers within the port skew limit
set trunk_repeat 110.0       ;# longest trunk wire between two buffers, um
set trunk_branch_repeat 80.0 ;# um; the 110.7 um branches from the root reached 78.9 ps at SS on run r16-2
set sram_lead 60.0           ;# ps at SS by which an SRAM clock pin leads the mean arrival at its bank's registers
set sram_feed_levels 5       ;# tree levels above the nearest leaf that may feed an SRAM
set sram_feed_repeat 60.0    ;# longest wire between two buffers of an SRAM branch, um
set port_skew_limit 30.0     ;# ps between a port register and the mean arrival
set gate_tolerance 5.0       ;# ps from the mean within which a port register gate keeps the feed that the tree gave it
set gate_reach 80.0          ;# um to the farthest tree net that may feed a port register gate
set gate_net_choices 4       ;# tree nets tried for each port register gate
set gate_delay_stages 3      ;# most buffer stages tried beside a port register gate
set port_branch_stages 16    ;# most buffer stages between the trunk root and the port branch
set branch_buffers {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L} ;# sizes tried for a port feed's branch
set budget_ports {wr_* lk_* dr_* ack_* apb_* scan_in* scan_out*}

# TIMING REPAIR
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0.0         ;# ps; detailed routing gave 20 to 45 ps back on release 1.1
# The kit's delay cells are fractional sizes, which the other stages leave out. Hold repair alone may use them,
# since one of them stands for two or three plain buffers on a path that only needs delay.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set route_hold_margin 5.0    ;# ps on global routes; the worst path lost up to 8 ps to extraction, which the ECO closes
set eco_slew_share 0.85     ;# share of the cells' 320 ps slew limit beyond which a driver is sized up at the ECO
set eco_setup_margin 15.0    ;# ps on extracted wires: release 1.3's 8.8 ps at sign-off, which read 4 ps below the flow
set eco_hold_margin 8.0      ;# ps on extracted wires: release 1.3's 6.4 ps at FF at sign-off, 1.4 ps below the flow

# GLOBAL ROUTE
set layer_adjustments {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.20 M7 0.20}

# DETAILED ROUTE
set route_iterations 64

# FILL
# Decap cells fill the wide gaps and plain fillers the rest. Each threshold flavour has its own, to match the
# implant of the cells beside a gap.
set filler_masters {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}
