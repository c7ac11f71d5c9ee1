source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# REGISTERS
set registers [file join $results_dir spare_registers.txt]
set channel [open $registers w]
foreach inst [$block getInsts] {
  if {![regexp {^S?DFF?} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
  set box [$inst getBBox]
  puts $channel [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $channel

# CLUSTERS
# A cluster's cells stand in rows of about equal width around its centre. Its tie cells come first. The spare
# flops are clocked by clk like the registers around them, and the clock tree stage moves them to a leaf.
set clock_net [[$block findBTerm clk] getNet]
proc add_cluster {index x y} {
  set block $::block
  set nets [dict create]
  set cells {}
  foreach {level master} $::spare_ties {
    set net [odb::dbNet_create $block $::spare_prefix${index}_$level]
    dict set nets $level $net
    set inst [odb::dbInst_create $block [$::db findMaster $master] $::spare_prefix${index}_tie$level]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }
  foreach {kind master count level} $::spare_cells {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$::db findMaster $master] $::spare_prefix${index}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $::clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $level]
        }
      }
      lappend cells $inst
    }
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set rows 3
  set row_width [expr {$width / $rows}]
  set left [expr {round($x * $::dbu) - $row_width / 2}]
  set bottom [expr {[$::core yMin] + (round($y * $::dbu) - [$::core yMin]) / $::row_height * $::row_height - $::row_height}]
  set cx $left
  set cy $bottom
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx [[$inst getMaster] getWidth]
    if {$cx - $left >= $row_width} {
      set cx $left
      incr cy $::row_height
    }
  }
  return $cells
}

# Only the new spares move in legalization: every other cell is locked where global placement left it.
proc legalize {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $::spare_prefix* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}

proc write_spares {file} {
  set channel [open $file w]
  foreach inst [$::block getInsts] {
    if {![regexp "^$::spare_prefix\\d+_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind]} continue
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f" $kind [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  close $channel
}

# Clusters are added until every register has a spare of each kind within the aim, with the spares where
# legalization put them.
set kinds {}
foreach {kind master count level} $spare_cells {
  lappend kinds $kind
}
set spares [file join $results_dir spare_places.txt]
set centres [file join $results_dir spare_centres.txt]
set clusters 0
for {set round 0} {$round < 4} {incr round} {
  set placed [expr {$clusters ? [list --spares $spares] : {}}]
  puts [exec python3 [file join $flow_dir spare_clusters.py] --registers $registers {*}$placed --kinds {*}$kinds \
    --aim $spare_aim --out $centres]
  set new {}
  foreach line [split [string trim [read [set channel [open $centres]]]] "\n"] {
    if {$line eq ""} continue
    lappend new {*}[add_cluster $clusters {*}$line]
    incr clusters
  }
  close $channel
  if {![llength $new]} break
  legalize $new
  write_spares $spares
}
if {[llength $new]} {
  error "spares: registers still lack a spare of some kind within $spare_aim um after $round rounds"
}
puts "Spares: $clusters clusters"

check_supplies
record_spares $results_dir/spares.txt

save_stage spares
