source [file join [file dirname [file normalize [info script]]] load.tcl]

# One stage's database at one corner, on placement or global route estimates.
set ::clock_tree_built 1
set stage $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set estimate [expr {[info exists ::env(HOLD_GLOBAL_ROUTES)] ? "-global_routing" : "-placement"}]
open_stage $stage [list $corner]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics $estimate
read_constraints
estimate_parasitics $estimate

# HOLD SLACK AT SCAN FLOP PINS
set bounds {0 3 5 10}
set block [ord::get_db_block]
foreach pin {SI D} {
  set timed($pin) 0
  foreach bound $bounds {
    set under($pin,$bound) 0
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  foreach pin {SI D} {
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm $pin]] slack_min]
    if {$slack eq "" || abs($slack) > 1e6} continue
    incr timed($pin)
    foreach bound $bounds {
      if {$slack < $bound} {
        incr under($pin,$bound)
      }
    }
  }
}
foreach pin {SI D} {
  puts [format "hold %s %s %s: %d timed, %s" $stage $corner $pin $timed($pin) \
    [join [lmap bound $bounds {format "%d under %d ps" $under($pin,$bound) $bound}] ", "]]
}
