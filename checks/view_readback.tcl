set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(READBACK_CORNER)
set work $::env(READBACK_DIR)
set design sheathbill_pb
set die_size {447.12 223.56}
set signal_pins 2099
set obs_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer M9
file mkdir $work

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# ABSTRACT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views_dir/$design.lef
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "the abstract defines no $design"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[list $width $height] ne $die_size} {
  fail "abstract outline is $width by $height um, not [join $die_size { by }]"
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract is of class [$master getType], not BLOCK"
}

set pin_boxes {}
set signals 0
foreach mterm [$master getMTerms] {
  set kind [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          fail "supply pin [$mterm getName] has a shape on $layer"
        }
      } else {
        lappend pin_boxes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$kind ni {POWER GROUND}} {
    incr signals
  }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    fail "abstract has no supply pin $supply"
  }
}
if {$signals != $signal_pins} {
  fail "abstract has $signals signal pins, not $signal_pins"
}

# Obstructions must cover each layer up to M7, leave M9 to the supply pins and never touch a signal pin.
set obs_area [dict create]
set obs_boxes [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obs_area $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  dict lappend obs_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_area [expr {double([$master getWidth]) * [$master getHeight]}]
foreach layer $obs_layers {
  set share [expr {[dict exists $obs_area $layer] ? 100 * [dict get $obs_area $layer] / $die_area : 0}]
  puts [format "readback: obstruction on %s covers %.3f%% of the outline" $layer $share]
  if {$share < 99.9} {
    fail "obstruction on $layer covers only [format %.3f $share]% of the outline"
  }
}
if {[dict exists $obs_area $supply_layer]} {
  fail "obstruction on $supply_layer covers the supply pins"
}
set covered 0
foreach pin $pin_boxes {
  lassign $pin name layer x0 y0 x1 y1
  if {![dict exists $obs_boxes $layer]} continue
  foreach obs [dict get $obs_boxes $layer] {
    lassign $obs a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      if {[incr covered] <= 10} {
        fail "pin $name on $layer lies under an obstruction"
      }
      break
    }
  }
}
puts "readback: abstract $width by $height um, $signals signal pins, $covered under an obstruction"

# TIMING MODEL
set process [string toupper $corner]
foreach group {INVBUF SEQ} {
  read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_*] 0]
}
read_liberty $views_dir/${design}_$corner.lib
set lib_cell [get_lib_cells ${design}_$corner/$design]
set missing {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![llength [get_lib_pins -quiet ${design}_$corner/$design/[$mterm getName]]]} {
    lappend missing [$mterm getName]
  }
}
if {[llength $missing]} {
  fail "timing model lacks [llength $missing] pins of the abstract, [lrange $missing 0 9]"
}

# RESET ARCS
# In functional mode each reset is taken only by the first flop of its synchronizer, so an arc from rst_n or presetn
# to an output is a false path, which a top would time.
set reset_ports {rst_n presetn}
set outputs [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
    dict set outputs [$mterm getName] 1
  }
}
foreach port $reset_ports {
  if {![llength [get_lib_pins -quiet ${design}_$corner/$design/$port]]} {
    fail "timing model has no pin $port"
  }
}
set output_arcs 0
set reset_arcs [dict create]
foreach arc_set [concat {*}[get_timing_edges -of_objects $lib_cell]] {
  if {[$arc_set from] eq "NULL" || [$arc_set to] eq "NULL"} continue
  set to [[$arc_set to] name]
  if {![dict exists $outputs $to]} continue
  incr output_arcs
  set from [[$arc_set from] name]
  if {$from in $reset_ports} {
    dict lappend reset_arcs $from $to
  }
}
if {!$output_arcs} {
  fail "timing model has no arcs to outputs, so its reset arcs cannot be checked"
}
set reset_total 0
foreach port $reset_ports {
  if {![dict exists $reset_arcs $port]} continue
  set ends [dict get $reset_arcs $port]
  set buses [lsort -unique [lmap pin $ends {regsub {\[\d+\]$} $pin {}}]]
  incr reset_total [llength $ends]
  fail "$port has [llength $ends] arcs to [llength [lsort -unique $ends]] outputs ([join $buses {, }])"
}
puts "readback: $output_arcs arcs to outputs, $reset_total of them from rst_n or presetn"

# TOP
# One block and two registers: the first launches into wr_valid and the second captures lk_rsp_valid. Both pins
# are at the west end of the north edge, so the registers are placed above them.
set top_netlist $work/readback_top.v
set file [open $top_netlist w]
puts $file "module readback_top (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire write_valid;
  wire response_valid;
  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(d_in), .QN(write_valid));
  $design u_block (.clk(clk), .wr_valid(write_valid), .lk_rsp_valid(response_valid));
  DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk), .D(response_valid), .QN(q_out));
endmodule"
close $file
read_verilog $top_netlist
link_design readback_top

# FLOORPLAN
# The origin is a multiple of 0.192 um, the common step of the M4 to M7 tracks, and of the 0.27 um rows, so the
# block's pins land on the top's tracks.
set block_origin {8.64 8.64}
initialize_floorplan -die_area {0 0 480 270} -core_area {2.16 2.16 477.84 267.84} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
place_inst -name u_block -origin $block_origin -orientation R0 -status FIRM
set block_box [[[ord::get_db_block] findInst u_block] getBBox]
set block_top [expr {[$block_box yMax] / double($dbu)}]

proc pin_center {name} {
  foreach pin $::pin_boxes {
    lassign $pin pin_name layer x0 y0 x1 y1
    if {$pin_name eq $name} {
      return [list [expr {[lindex $::block_origin 0] + ($x0 + $x1) / 2.0 / $::dbu}] \
        [expr {[lindex $::block_origin 1] + ($y0 + $y1) / 2.0 / $::dbu}] $layer]
    }
  }
  error "no pin $name in the abstract"
}
lassign [pin_center wr_valid] launch_x launch_y launch_layer
lassign [pin_center lk_rsp_valid] capture_x capture_y capture_layer
set register_y [expr {$block_top + 10.0}]
place_inst -name launch_reg -location [list $launch_x $register_y] -status PLACED
place_inst -name capture_reg -location [list $capture_x $register_y] -status PLACED
detailed_placement
set clock_y [expr {0.012 + round(($register_y + 5.0) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M4 -location [list 0.05 $clock_y] -pin_size {0.1 0.024}
place_pin -pin_name d_in -layer M5 -location [list $launch_x 269.95] -pin_size {0.024 0.1}
place_pin -pin_name q_out -layer M5 -location [list $capture_x 269.95] -pin_size {0.024 0.1}

# TIMING
create_clock -name clk -period 909 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d_in]
set_output_delay 0 -clock clk [get_ports q_out]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# With an ideal clock the timer moves the block's arcs by its clock tree delay, as a top's tree would once it is
# balanced. With the clock propagated over the bare wire the arcs count from the clock pin as written.
proc report_path {name from to clocks} {
  foreach delay {max min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay]
    if {![llength $ends]} {
      fail "no $delay path from $from to $to"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    puts [format "path %s %s, %s clock: slack %.1f ps" $name $delay $clocks $slack]
    report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1 \
      > $::work/${name}_${delay}_$clocks.txt
  }
}
report_path into_block [get_pins launch_reg/CLK] [get_pins u_block/wr_valid] ideal
report_path out_of_block [get_pins u_block/clk] [get_pins capture_reg/D] ideal
set_propagated_clock [all_clocks]
report_path into_block [get_pins launch_reg/CLK] [get_pins u_block/wr_valid] propagated
report_path out_of_block [get_pins u_block/clk] [get_pins capture_reg/D] propagated

with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 1}
set file [open $work/clock_latency.txt w]
puts $file $latency
close $file
foreach line [split $latency \n] {
  if {[string match "*internal clock latency*" $line]} {
    puts "insertion at $corner, min and max: [lrange $line 0 1] ps"
  }
}

# PIN ACCESS
# The router must reach the block's pins through the notches in its obstructions. The abstract is the same at every
# corner, so it is routed once.
if {$corner eq "ss"} {
  global_route
  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 8
  set violations [detailed_route_num_drvs]
  puts "readback: $violations routing violations after detailed route"
  if {$violations} {
    fail "$violations routing violations at the block's pins"
  }
  foreach net {write_valid response_valid clk} {
    if {[[[ord::get_db_block] findNet $net] getWire] eq "NULL"} {
      fail "net $net is not routed"
    }
  }
  write_def $work/readback_top.def
}

if {$failures} {
  error "$failures readback faults at $corner"
}
puts "readback $corner: passed"
