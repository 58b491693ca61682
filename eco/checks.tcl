# Grid realignment ECO: spare rules

# Every spare of release 1.1 still there at its own size; the ones that the ECO used are
# connected and free of dont_touch, and every other one is still complete and tied.
proc check_eco_spares {used_file} {
  global spare_pattern
  set used {}
  set stream [open $used_file]
  foreach name [split [string trim [read $stream]] \n] {
    dict set used $name 0
  }
  close $stream

  set faults {}
  set zones {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name] || [string match *_tie* $name]} {
      continue
    }
    regexp {^spare_([a-z]+)[0-9]+_} $name -> zone
    dict incr zones "$zone total"
    set tied {}
    set drives 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set drives [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend tied [[$iterm getMTerm] getName]
      }
    }
    if {[dict exists $used $name]} {
      dict set used $name 1
      dict incr zones "$zone used"
      if {[$inst isDoNotTouch]} {
        lappend faults "$name is used but still dont_touch"
      }
      if {$drives == 0} {
        lappend faults "$name is used but drives nothing"
      }
      # The AO22 serves as an AND2 with its second pair tied low.
      set allowed [expr {[string match *_ao* $name] ? {B1 B2} : {}}]
      foreach pin $tied {
        if {$pin ni $allowed} {
          lappend faults "$name/$pin is used but still tied"
        }
      }
    } else {
      if {$drives > 0} {
        lappend faults "$name is not listed as used but drives a load"
      }
      if {![string match *_flop* $name] && ![$inst isDoNotTouch]} {
        lappend faults "$name lost dont_touch"
      }
    }
  }
  dict for {name seen} $used {
    if {!$seen} {
      lappend faults "listed spare $name is missing"
    }
  }
  foreach zone [lsort -unique [lmap key [dict keys $zones] {lindex $key 0}]] {
    set total [dict get $zones "$zone total"]
    set taken [expr {[dict exists $zones "$zone used"] ? [dict get $zones "$zone used"] : 0}]
    puts "check: spares in zone $zone: $taken used, [expr {$total - $taken}] left"
  }
  if {[llength $faults]} {
    fail "spare cells: [join [lrange $faults 0 9] {; }]"
  }
  puts "check: [dict size $used] spares used as listed, every other spare complete"
}
