source [file join [file dirname [file normalize [info script]]] load.tcl]

# METAL-ONLY ECO: EDITS
# The released database takes the change on spare cells alone. Every net whose pins change loses its wires, and
# the routing stage lays them again with every other wire held.
set ::clock_tree_built 1
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set changed [dict create]

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch false
  }
}

proc eco_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
  dict set ::changed $name 1
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  eco_release $inst
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_release $old
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  if {$net_name ne "-"} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name for $inst_name/$pin"
    }
    eco_release $net
    $iterm connect $net
    dict set ::changed $net_name 1
  }
}

# The spare keeps its name; the map names the register that it stands for.
proc eco_register {spare register} {
  eco_find_inst $spare
  puts "eco: $spare holds $register"
}

source $::env(ECO_EDITS)

# A used spare keeps its place and its dont-touch, so that no later step sizes or moves it.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name vanished"
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    error "eco: the change would reroute the [$net getSigType] net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach swire [$net getSWires] {
    error "eco: net $name has special wiring"
  }
}
foreach iterm_net [dict keys $changed] {
  set net [$block findNet $iterm_net]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0 && $drivers != 1} {
    error "eco: net $iterm_net has $drivers drivers"
  }
}

set channel [open $::env(ECO_NETS) w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "eco: [dict size $changed] nets changed"
write_db $results_dir/eco_edits.odb
write_def $results_dir/eco_edits.def
