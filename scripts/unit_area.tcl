# Logic area by floorplan zone

# Registers keep their unit's name after flat synthesis, and the gates between them do not.
# Each gate takes the zone that most of its neighbours on small nets have, pass by pass.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc zone_of {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern zone} {
    u_grid_in* setup u_config* setup u_setup* setup stall_west* setup
    u_sequencer* middle g_lane* middle u_window* middle
    u_curve* curve u_pix_in* curve u_gain_out* curve u_base_copy* curve stall_east* curve
  } {
    if {[string match $pattern $name]} {
      return $zone
    }
  }
  return ""
}

# Label the named registers
set zones [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set zone [zone_of [$inst getName]]
  if {$zone ne ""} {
    dict set zones [$inst getName] $zone
  }
  lappend cells $inst
}
puts "unit_area: [dict size $zones] of [llength $cells] cells named by unit"

# Spread the labels over the gates
for {set pass 0} {$pass < 20} {incr pass} {
  set found [dict create]
  foreach inst $cells {
    if {[dict exists $zones [$inst getName]]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $zones $other_name]} {
          dict incr votes [dict get $zones $other_name]
        }
      }
    }
    if {[dict size $votes] > 0} {
      dict set found [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  set zones [dict merge $zones $found]
  puts "unit_area: pass $pass labelled [dict size $found] gates"
}

# Sum the area by zone
set area [dict create setup 0.0 middle 0.0 curve 0.0 none 0.0]
foreach inst $cells {
  set master [$inst getMaster]
  set name [$inst getName]
  set zone [expr {[dict exists $zones $name] ? [dict get $zones $name] : "none"}]
  dict set area $zone [expr {[dict get $area $zone] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set total [expr {[dict get $area setup] + [dict get $area middle] + [dict get $area curve] + [dict get $area none]}]
dict for {zone value} $area {
  puts [format "unit_area: %-6s %8.1f um2 %5.1f%%" $zone $value [expr {100.0 * $value / $total}]]
}
