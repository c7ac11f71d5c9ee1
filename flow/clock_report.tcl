# Arrival at a clock pin, midway between its early and late edge, for each pin that the clock reaches rising.
proc clock_arrivals {clock corner pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that a port with a budget reaches or that drive one, as names of their clock pins.
proc port_register_pins {} {
  set pins {}
  foreach port [get_ports $::budget_ports] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      set cell [get_property $pin instance]
      if {[regexp {^(DFF|SDF)} [get_property [get_property $cell liberty_cell] name]]} {
        dict set pins [get_full_name $cell]/CLK 1
      }
    }
  }
  return [dict keys $pins]
}

proc report_clock_tree {file} {
  set report [open $file w]
  set ::sram_clock_pins {}

  # REGISTER SINKS
  # Clock gates and macros are no sinks of the tree, as at sign-off.
  set sinks [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      set master [get_property [get_property $cell liberty_cell] name]
      if {$master in $::macro_masters || [string match ICG* $master]} continue
      dict lappend sinks $name $pin
    }
  }
  set port_pins [port_register_pins]

  # LATENCY AND PORT SKEW
  puts $report [format "%-6s %-5s %7s %7s %7s %9s %9s %7s" clock corner sinks mean min max "port min" "port max" over]
  foreach corner $::corners {
    dict for {clock pins} $sinks {
      set arrivals [clock_arrivals $clock $corner $pins]
      set values [dict values $arrivals]
      set average [mean $values]
      set low 1e9
      set high -1e9
      set over 0
      foreach pin $port_pins {
        if {![dict exists $arrivals $pin]} continue
        set offset [expr {[dict get $arrivals $pin] - $average}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        if {abs($offset) > $::port_skew_limit} {
          incr over
        }
      }
      if {$low > $high} {
        set low 0.0
        set high 0.0
      }
      puts $report [format "%-6s %-5s %7d %7.1f %7.1f %7.1f %9.1f %9.1f %7d" $clock $corner [llength $values] $average \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $low $high $over]
      dict set ::clock_means $clock $corner $average
      dict set ::clock_arrival_table $clock $corner $arrivals
    }
  }

  # SRAM LEAD
  # Each SRAM clock pin is compared with the mean arrival of the registers of its own bank.
  puts $report ""
  puts $report [format "%-40s %-5s %8s %8s %8s %8s" sram corner arrival bank lead slew]
  foreach corner $::corners {
    set arrivals [dict get $::clock_arrival_table clk $corner]
    set banks [dict create]
    dict for {pin time} $arrivals {
      if {[regexp $::bank_pattern $pin -> bank]} {
        dict lappend banks $bank $time
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      set pin [get_pins $name/clk]
      set time [lindex [dict values [clock_arrivals clk $corner [list $pin]]] 0]
      regexp $::bank_pattern $name -> bank
      set bank_mean [mean [dict get $banks $bank]]
      puts $report [format "%-40s %-5s %8.1f %8.1f %8.1f %8.1f" $name $corner $time $bank_mean [expr {$bank_mean - $time}] \
        [get_property $pin slew_max]]
      lappend ::sram_clock_pins $pin
    }
  }

  # CLOCK PIN SLEW
  set worst 0.0
  set worst_pin ""
  dict for {clock pins} $sinks {
    foreach pin [concat $pins $::sram_clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report ""
  puts $report [format "largest slew at a register or SRAM clock pin: %.1f ps at %s, over every corner" $worst $worst_pin]
  close $report
}
