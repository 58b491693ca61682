# Congestion map from the global routes stored in a database.
#
# The router reports usage by layer only, so this script counts, for every routing tile
# (GCell), how many route guides of each layer cross it, against the tile's tracks on that
# layer after the flow's layer adjustment. Tracks under a macro's obstruction (M1 to M4 of
# fakeram_256x64) count as none. The power straps' tracks are not taken off, so the figures
# read a little low against the router's own capacity. Guides of one tile (pins and vias) are
# left out, and a net counts once in a tile and layer.
#
# Usage: CHECK_DB=build/barinas_ltm/5_1_grt.odb CHECK_OUT=FILE openroad -exit -no_init \
#        scripts/congestion_map.tcl
# Writes FILE (one line per tile row, north first: horizontal and vertical usage in percent
# for each tile) and prints the summary lines that start with "congestion".

set db_file $::env(CHECK_DB)
set out_file $::env(CHECK_OUT)
set adjustment [expr {[info exists ::env(CHECK_ADJUSTMENT)] ? $::env(CHECK_ADJUSTMENT) : 0.25}]
set layers {M2 M3 M4 M5 M6 M7}

read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The tile size is the size of the smallest guide.
set tile 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set size [expr {min([$box dx], [$box dy])}]
    if {$size > 0 && ($tile == 0 || $size < $tile)} {
      set tile $size
    }
  }
  if {$tile > 0} {
    break
  }
}
if {$tile == 0} {
  puts "congestion: FAIL no route guides in $db_file"
  exit 1
}
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $tile))}]
set rows [expr {int(ceil(double([$die yMax]) / $tile))}]

# Tracks of one tile on each layer, and the layer's direction.
foreach name $layers {
  set layer [$tech findLayer $name]
  set direction($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
  set tracks($name) [expr {(1.0 - $adjustment) * $tile / double([$layer getPitch])}]
}

# Tiles under a macro lose M2 to M4.
set blocked [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $tile}]} {$x < [$box xMax] / $tile} {incr x} {
    for {set y [expr {[$box yMin] / $tile}]} {$y < [$box yMax] / $tile} {incr y} {
      dict set blocked $x,$y 1
    }
  }
}

# Count the nets whose guides cross each tile on each layer; a net counts once a tile and layer
# however many of its guides overlap there.
set guides 0
foreach net [$block getNets] {
  array unset seen
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} {
      continue
    }
    set box [$guide getBox]
    # A guide of one tile marks a pin or a via, not a wire along the layer.
    if {[$box dx] <= $tile && [$box dy] <= $tile} {
      continue
    }
    incr guides
    for {set x [expr {[$box xMin] / $tile}]} {$x < [$box xMax] / $tile} {incr x} {
      for {set y [expr {[$box yMin] / $tile}]} {$y < [$box yMax] / $tile} {incr y} {
        set seen($name,$x,$y) 1
      }
    }
  }
  foreach key [array names seen] {
    lassign [split $key ,] name x y
    set d $direction($name)
    if {[info exists demand($d,$x,$y)]} {
      incr demand($d,$x,$y)
    } else {
      set demand($d,$x,$y) 1
    }
  }
}

# Usage of each tile and direction, and the summary.
set over {h 0 v 0}
set high {h 0 v 0}
set worst {h {0 0 0} v {0 0 0}}
set out [open $out_file w]
puts $out "# congestion map of $db_file: $columns x $rows tiles of [expr {$tile / 1000.0}] um, north row first"
puts $out "# each tile: horizontal_pct/vertical_pct of its tracks in use (layer adjustment $adjustment)"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line {}
  for {set x 0} {$x < $columns} {incr x} {
    set cell {}
    foreach d {h v} {
      set capacity 0.0
      foreach name $layers {
        if {$direction($name) ne $d} {
          continue
        }
        if {$name in {M2 M3 M4} && [dict exists $blocked $x,$y]} {
          continue
        }
        set capacity [expr {$capacity + $tracks($name)}]
      }
      set used [expr {[info exists demand($d,$x,$y)] ? $demand($d,$x,$y) : 0}]
      set pct [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]
      lappend cell [format %.0f $pct]
      if {$pct > 100.0} {
        dict incr over $d
      }
      if {$pct > 90.0} {
        dict incr high $d
      }
      if {$pct > [lindex [dict get $worst $d] 0]} {
        dict set worst $d [list $pct [expr {$x * $tile / 1000.0}] [expr {$y * $tile / 1000.0}]]
      }
    }
    lappend line [join $cell /]
  }
  puts $out [join $line " "]
}
close $out
set total [expr {$columns * $rows}]
puts "congestion_tiles $total of [expr {$tile / 1000.0}] um, $guides guides counted"
foreach d {h v} label {horizontal vertical} {
  lassign [dict get $worst $d] pct x y
  puts [format "congestion_%s over 100%%: %d tiles, over 90%%: %d tiles, worst %.0f%% at (%.1f, %.1f) um" \
          $label [dict get $over $d] [dict get $high $d] $pct $x $y]
}
