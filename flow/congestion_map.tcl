set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# BINS
# Demand is the length of global route guides in a bin, and capacity the length of the tracks that run through it.
# Guides are a gcell wide and reach into pins, and the supply straps are not taken off, so the map shows where
# routes crowd rather than the router's own overflow. Bins inside a macro lose M2 to M4.
set bin [expr {round(1.08 * $dbu)}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows [expr {int(ceil([$die dy] / double($bin)))}]
set horizontal [lrepeat [expr {$columns * $rows}] 0.0]
set vertical $horizontal
set blocked [lrepeat [expr {$columns * $rows}] 0]

lassign [split $signal_layers -] lowest highest
set levels [lmap name [list $lowest $highest] {[$tech findLayer $name] getRoutingLevel}]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [lindex $levels 0] && [$layer getRoutingLevel] <= [lindex $levels 1]} {
    lappend layers [$layer getName]
  }
}
set capacity [dict create H 0.0 V 0.0 H_blocked 0.0 V_blocked 0.0]
foreach name $layers {
  set layer [$tech findLayer $name]
  set tracks [expr {$bin * $bin / double([$layer getPitch])}]
  set side [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
  dict set capacity $side [expr {[dict get $capacity $side] + $tracks}]
  if {$name in {M2 M3 M4}} {
    dict set capacity ${side}_blocked [expr {[dict get $capacity ${side}_blocked] + $tracks}]
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] + $bin - 1) / $bin}]} {$x < min($columns, [$box xMax] / $bin)} {incr x} {
    for {set y [expr {([$box yMin] + $bin - 1) / $bin}]} {$y < min($rows, [$box yMax] / $bin)} {incr y} {
      lset blocked [expr {$y * $columns + $x}] 1
    }
  }
}

# GUIDE DEMAND
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getName] ni $layers} continue
    set box [$guide getBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set y [expr {min($rows - 1, ([$box yMin] + [$box yMax]) / 2 / $bin)}]
      for {set x [expr {[$box xMin] / $bin}]} {$x * $bin < [$box xMax] && $x < $columns} {incr x} {
        set length [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
        set index [expr {$y * $columns + $x}]
        lset horizontal $index [expr {[lindex $horizontal $index] + $length}]
      }
    } else {
      set x [expr {min($columns - 1, ([$box xMin] + [$box xMax]) / 2 / $bin)}]
      for {set y [expr {[$box yMin] / $bin}]} {$y * $bin < [$box yMax] && $y < $rows} {incr y} {
        set length [expr {min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin)}]
        set index [expr {$y * $columns + $x}]
        lset vertical $index [expr {[lindex $vertical $index] + $length}]
      }
    }
  }
}

# PICTURE
# Blue is idle, green half full, yellow 80% and red full; white bins are over their capacity.
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

set scale 3
set ramp {{0.0 20 30 120} {0.5 30 170 60} {0.8 240 220 40} {1.0 220 30 30}}
set pixels ""
set over 0
set busy 0
set worst {0.0 0 0}
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line ""
  for {set x 0} {$x < $columns} {incr x} {
    set index [expr {$y * $columns + $x}]
    set lost [lindex $blocked $index]
    set free_h [expr {[dict get $capacity H] - $lost * [dict get $capacity H_blocked]}]
    set free_v [expr {[dict get $capacity V] - $lost * [dict get $capacity V_blocked]}]
    set ratio [expr {max([lindex $horizontal $index] / $free_h, [lindex $vertical $index] / $free_v)}]
    if {$ratio > [lindex $worst 0]} {
      set worst [list $ratio [expr {$x * $bin / $dbu}] [expr {$y * $bin / $dbu}]]
    }
    if {$ratio > 1.0} {
      incr over
      set color {255 255 255}
    } else {
      if {$ratio >= 0.8} {
        incr busy
      }
      foreach low [lrange $ramp 0 end-1] high [lrange $ramp 1 end] {
        if {$ratio <= [lindex $high 0]} break
      }
      set share [expr {($ratio - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
      set color [lmap a [lrange $low 1 3] b [lrange $high 1 3] {expr {int($a + $share * ($b - $a))}}]
    }
    append line [string repeat [binary format ccc {*}$color] $scale]
  }
  append pixels [string repeat "\x00$line" $scale]
}

set png "\x89PNG\r\n\x1a\n"
append png [png_chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
append png [png_chunk IDAT [zlib compress $pixels]]
append png [png_chunk IEND ""]
set picture [open [file join $reports_dir congestion.png] w]
fconfigure $picture -translation binary
puts -nonewline $picture $png
close $picture

set summary [format "congestion: %d of %d bins of %.2f um at 80%% or more, %d over capacity, worst %.0f%% at (%.1f, %.1f) um" \
  $busy [expr {$columns * $rows}] [expr {$bin / $dbu}] $over [expr {100 * [lindex $worst 0]}] {*}[lrange $worst 1 2]]
puts $summary
set text [open [file join $reports_dir congestion.txt] w]
puts $text $summary
close $text
