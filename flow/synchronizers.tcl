# SYNCHRONIZER STAGES
# A synchronizer's first stage is a plain flop named by sync_first_stage (settings.tcl). Its second stage is the one
# flop that its output reaches through a chain of buffers or inverters (hold buffers included) with no fork. Empty
# when there is none within eight cells.
proc sync_second_stage {first} {
  set net [[$first findITerm QN] getNet]
  for {set hops 0} {$hops < 9} {incr hops} {
    if {$net eq "NULL"} {
      return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      return ""
    }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}
