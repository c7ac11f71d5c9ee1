# The flow's slow-corner libraries name the flavours, and each is read at the given process corner.
proc read_process_libraries {process} {
  foreach lib $::liberty_files {
    if {[regsub {_SS_nldm_[^/]*$} $lib "_${process}_nldm_*" pattern]} {
      set found [glob -nocomplain $pattern]
      if {[llength $found] != 1} {
        error "no single $process library for [file tail $lib]"
      }
      read_liberty [lindex $found 0]
    } else {
      read_liberty $lib
    }
  }
}
