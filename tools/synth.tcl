# RUN OPTIONS
set options [dict create threads 4 epochs "" sdc constraints/func.sdc]
foreach word $argv {
  lassign [split $word =] key value
  dict set options $key $value
}
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# LIBRARIES
# LVT comes first and gives the time unit (ps). SLVT twins count as leakier, so they are taken only on late paths.
# The SRAMs have only a typical view and come last.
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set liberty {}
foreach flavor {LVT SLVT} {
  lappend liberty [glob $nldm/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_*.lib.gz]
  lappend liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  lappend liberty [glob $nldm/asap7sc7p5t_AO_${flavor}_SS_nldm_*.lib.gz]
  lappend liberty [glob $nldm/asap7sc7p5t_OA_${flavor}_SS_nldm_*.lib.gz]
  lappend liberty [glob $nldm/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib]
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach macro $macros {
  lappend liberty $nldm/$macro.lib
}
foreach file $liberty {
  read_liberty $file
}

set channel [open $out/liberty.txt w]
puts $channel [join $liberty \n]
close $channel

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has Q but no scan twin, and the flow swaps every flop for SDFH later. Scan flops stay out of synthesis so
# that their mux is never used as an enable. Asynchronous and falling-edge flops and latches have no use here.
set_dont_use {*/DFFHQx4_* */SDF* */DFFASR* */DFFL* */DHL* */DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Every register of the RTL keeps its name and stored polarity, so that sign-off and equivalence pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl [concat rtl/pb_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/pb_pkg.sv]]

# EPOCHS is overridden only in the sizing runs.
set epochs [dict get $options epochs]
if {$epochs ne ""} {
  read_rtl -top sheathbill_pb -parameter EPOCHS=$epochs {*}$rtl
} else {
  read_rtl -top sheathbill_pb {*}$rtl
}
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Sign-off counts port budgets from the mean clock arrival at the registers. Before the tree exists the SDC can only
# name the clock, which synthesis would count from the clock pin, taking the whole tree depth off every output. A
# zero latency puts every register on the mean arrival instead.
set_clock_latency 0 [all_clocks]

synthesize -effort medium -stages $out/stages

# RESULTS
write_netlist $out/sheathbill_pb.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
