set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]

# TARGET
# The outline was set at RTL freeze so that the routed cells, taps and macros of that layout fill 50% of the core,
# and it stays as it was frozen. A later release may fill less of it, as release 1.2 does after recovering area,
# but never more than the freeze figure allows. The synthesized netlist, which has no tree, repair buffers or scan,
# is only reported.
set target 50.0
set tolerance 1.0
set aspect_target 2.0

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(UTILIZATION_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

proc master_area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# FINAL LAYOUT
# Fill and decap cells are left out, since they only take up what is left.
set areas [dict create logic 0.0 taps 0.0 macros 0.0]
set counts [dict create logic 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    CORE_SPACER { continue }
    CORE_WELLTAP { set kind taps }
    BLOCK* { set kind macros }
    default { set kind logic }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [master_area $master]}]
  dict incr counts $kind
}
set used [expr {[dict get $areas logic] + [dict get $areas taps] + [dict get $areas macros]}]
set final [expr {100.0 * $used / $core_area}]

# SYNTHESIZED NETLIST
# The synthesized netlist is counted by instance, with the areas of the same cell layouts.
set synthesized 0.0
set synthesized_cells 0
set unknown {}
set netlist [open $::env(UTILIZATION_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell]} continue
  if {$cell in {module input output inout wire assign reg}} continue
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    dict set unknown $cell 1
    continue
  }
  set synthesized [expr {$synthesized + [master_area $master]}]
  incr synthesized_cells
}
close $netlist
if {[dict size $unknown]} {
  fail "no layout for the synthesized cells [join [dict keys $unknown] {, }]"
}
set frozen [expr {100.0 * $synthesized / $core_area}]

# REPORT
set aspect [expr {[$die dx] / double([$die dy])}]
puts [format "outline %.2f by %.2f um (%.3f:1), core %.1f um2" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
  $aspect $core_area]
puts [format "final layout: %d cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2, utilization %.1f%%" \
  [dict get $counts logic] [dict get $areas logic] [dict get $counts taps] [dict get $areas taps] \
  [dict get $counts macros] [dict get $areas macros] $final]
puts [format "synthesized netlist: %d instances %.1f um2 with macros, %.1f%% of the core" \
  $synthesized_cells $synthesized $frozen]

if {abs($aspect - $aspect_target) > 0.01 || [$die dx] < [$die dy]} {
  fail [format "the outline is %.3f:1, not %.0f:1 with the long edge north" $aspect $aspect_target]
}
lassign $die_area frozen_x0 frozen_y0 frozen_x1 frozen_y1
if {abs([$die xMin] / $dbu - $frozen_x0) > 0.001 || abs([$die yMin] / $dbu - $frozen_y0) > 0.001 ||
    abs([$die xMax] / $dbu - $frozen_x1) > 0.001 || abs([$die yMax] / $dbu - $frozen_y1) > 0.001} {
  fail [format "the die is %.3f by %.3f um, not the frozen outline %s" [expr {[$die dx] / $dbu}] \
    [expr {[$die dy] / $dbu}] $die_area]
}
if {$final > $target + $tolerance} {
  set wanted [expr {$used / ($target / 100.0)}]
  fail [format "the final layout fills the core to %.1f%%, over %.0f%% by more than %.1f points; that needs a core of %.0f um2" \
    $final $target $tolerance $wanted]
} elseif {$final < $target - $tolerance} {
  puts [format "note: the final layout fills %.1f%% of the frozen core, %.1f points under the freeze figure" \
    $final [expr {$target - $final}]]
}
if {$failures} {
  puts "utilization: $failures failures"
  exit 1
}
puts "utilization: passed"
