# Grid realignment ECO: spare count

# Print the spares that the ECO used and those left in each zone, ties aside. The spare
# rules themselves are judged by scripts/check_floorplan.tcl with the list of used spares.
proc report_eco_spares {used_file} {
  global spare_pattern
  set stream [open $used_file]
  set used [split [string trim [read $stream]] \n]
  close $stream

  set zones {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name] || [string match *_tie* $name]} {
      continue
    }
    regexp {^spare_([a-z]+)[0-9]+_} $name -> zone
    dict incr zones "$zone total"
    if {$name in $used} {
      dict incr zones "$zone used"
    }
  }
  foreach zone [lsort -unique [lmap key [dict keys $zones] {lindex $key 0}]] {
    set total [dict get $zones "$zone total"]
    set taken [expr {[dict exists $zones "$zone used"] ? [dict get $zones "$zone used"] : 0}]
    puts "check: spares in zone $zone: $taken used, [expr {$total - $taken}] left"
  }
}
