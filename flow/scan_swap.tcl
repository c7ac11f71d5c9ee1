source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage power

# SCAN FLOPS
# The kit's scan flops keep the D, CLK and QN pins of the plain ones but have two more, so the database cannot swap
# the master in place. Each flop is rebuilt under its own name on its own nets, with scan_en on SE. Scan inputs stay
# open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {![regexp {^(DFF\w+x\d)_(ASAP7_75t_\w+)$} $master -> kind flavor] || ![dict exists $scan_flop_map $kind]} {
    error "flop [$inst getName] is a $master, which has no scan twin"
  }
  set name [$inst getName]
  if {[regexp $sync_first_stage $name]} {
    lappend skipped $name
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $kind]_$flavor]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, [llength $skipped] synchronizer first stages left plain"
foreach name $skipped {
  puts "  $name"
}

# SCAN OUTPUTS
# The netlist holds every scan output low with a tie cell, which synthesis may have buffered. The tie and its
# buffers go now, before placement buffers the nets again, and the stitching drives the ports from the chains.
proc free_port_net {net port} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    error "$port has loads or drivers other than a tie"
  }
  set driver [[lindex $iterms 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$input getITerms]] == 1} {
      free_port_net $input $port
    }
  } else {
    error "$port is driven by $master [$driver getName], not by a tie"
  }
}

foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    free_port_net [$bterm getNet] [$bterm getName]
  }
}

check_supplies

save_stage scan_swap
