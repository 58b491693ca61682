# Routing reports

# Count the overflowed global-routing tiles in a congestion report.
proc report_overflow {congestion_file out_file} {
  set count 0
  set source "no congestion report written"
  if {[file exists $congestion_file]} {
    set source $congestion_file
    set stream [open $congestion_file]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*violation type:} $line]} {
        incr count
      }
    }
    close $stream
  }
  set out [open $out_file w]
  puts $out "overflow_tiles $count ($source)"
  close $out
  puts "overflow_tiles $count ($source)"
  return $count
}

# Count the violation markers in a router report.
proc count_route_markers {report} {
  set count 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*violation type:} $line]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}
