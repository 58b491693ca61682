# Edits of a routed database: which nets an ECO touches, and which kept wires the router
# cannot keep.

# Pins, cells and places of every signal net, to find the nets that an edit touches: a
# resized cell keeps its place but not its pin shapes, so the master counts too.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Names of the signal nets whose pins differ between two signature sets, new nets included.
proc changed_nets {before after} {
  set names {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

# Names and masters of the placed standard cells, to tell unchanged cells from resized ones.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc set_placement_status {names from to} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq $from} {
      $inst setPlacementStatus $to
    }
  }
}

# Legalize only the cells that an edit added or resized since cell_masters gave masters.
proc legalize_changed {masters} {
  set unchanged {}
  dict for {name master} [cell_masters] {
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} {
      lappend unchanged $name
    }
  }
  puts "eco: [expr {[dict size [cell_masters]] - [llength $unchanged]}] cells added or resized"
  set_placement_status $unchanged PLACED LOCKED
  detailed_placement
  set_placement_status $unchanged LOCKED PLACED
  check_placement -verbose
  global_connect
}

# Signal nets with two or more pins and no wires.
proc unrouted_nets {} {
  set found 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr found
    }
  }
  return $found
}

# True when a sorted list of grid lines has one in [lo, hi].
proc line_between {lines lo hi} {
  set index [lsearch -sorted -integer -bisect $lines $hi]
  return [expr {$index >= 0 && [lindex $lines $index] >= $lo}]
}

# Boxes of a wire's segments by layer, each widened by half the layer's width on every side,
# which covers the wire's width and its end extension.
proc wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $last ne $point} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $last x1 y1
        lassign $point x2 y2
        lappend boxes [list [$layer getName] \
          [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  return $boxes
}

# Nets with a kept wire that runs along a pin shape on a routing layer across a gcell line.
# The detailed router rebuilds such a wire in the window on one side of the line, finds the
# pin's access point on the other side, and stops with DRT-1231 (runs/eco-incremental.rst), so
# these nets are routed again with the ECO's own. Pins on M1 alone are reached by a via at an
# access point and cannot meet the stop.
proc split_pin_nets {min_layer} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set routing {}
  set level [[[$block getTech] findLayer $min_layer] getRoutingLevel]
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $level} {
      lappend routing [$layer getName]
    }
  }
  set shapes {}
  set found {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x0 y0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      set name [$net getName]
      if {[dict exists $found $name]} {
        continue
      }
      set mterm [$iterm getMTerm]
      set key "[$master getName]/[$mterm getName]"
      if {![dict exists $shapes $key]} {
        set list {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $routing} {
              lappend list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        dict set shapes $key $list
      }
      foreach shape [dict get $shapes $key] {
        lassign $shape layer x1 y1 x2 y2
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        set x1 [expr {$x1 + $x0}]
        set x2 [expr {$x2 + $x0}]
        set y1 [expr {$y1 + $y0}]
        set y2 [expr {$y2 + $y0}]
        if {![line_between $xs $x1 $x2] && ![line_between $ys $y1 $y2]} {
          continue
        }
        if {![dict exists $boxes $name]} {
          dict set boxes $name [wire_boxes [$net getWire]]
        }
        foreach box [dict get $boxes $name] {
          lassign $box wire_layer wx1 wy1 wx2 wy2
          if {$wire_layer ne $layer} {
            continue
          }
          set lx [expr {max($wx1, $x1)}]
          set hx [expr {min($wx2, $x2)}]
          set ly [expr {max($wy1, $y1)}]
          set hy [expr {min($wy2, $y2)}]
          if {$lx <= $hx && $ly <= $hy && ([line_between $xs $lx $hx] || [line_between $ys $ly $hy])} {
            dict set found $name 1
            break
          }
        }
        if {[dict exists $found $name]} {
          break
        }
      }
    }
  }
  return [dict keys $found]
}

# Load pins over their slew limit, from the timer's report: a list of pin names.
proc slew_violators {file} {
  report_check_types -max_slew -violators -no_line_splits > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# Split each signal net that still has a load over its slew limit. On a long net the far loads'
# slew comes from the wire's resistance (M2 and M3 carry 36 to 46 ohm/um), which design repair
# reads from its own estimate of the net and so leaves alone. The net's loads are cut in two at
# the median along the longer side of their bounding box, and each half goes behind a buffer at
# its centre, so that the driver sees two short wires; a net with one load gets a buffer halfway
# along. Pins that drive, and clock nets, are left to the other repairs. The edit is made in the
# database (insert_buffer stopped with a crash in this build). The new nets have no parasitics
# until they are routed, so the timer reads them as ideal wires in this session. A later repair
# on the same database gives its own prefix, since the database refuses a name twice.
proc split_slow_nets {file buffer_cell {prefix split_slew}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set nets {}
  foreach name [slew_violators $file] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] 1
  }
  set buffers 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[iterm_location $iterm]]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1} {
      lassign [iterm_location $driver] dx dy
      lassign [lindex $loads 0] iterm x y
      set groups [list [list [list $iterm [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]]]]
    } else {
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $loads]
      set half [expr {[llength $sorted] / 2}]
      set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    foreach group $groups {
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set buffer [odb::dbInst_create $block $master "${prefix}_$buffers"]
      set new_net [odb::dbNet_create $block "net_${prefix}_$buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "eco: %s: %d loads behind %s_%d (%s) at (%.1f, %.1f)" $name [llength $group] \
        $prefix $buffers $buffer_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr buffers
    }
  }
  return $buffers
}

# Centre of a pin's instance, in database units.
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer the wire from a clock input pin to the tree's roots: a chain of buffers along the
# straight line from the pin towards the roots' centre, one every max_length microns, inserted
# through the resizer so that it estimates the new nets. Only the port's own net changes, so
# every register keeps its place in the balanced tree and every clock arrival moves by the same
# delay.
proc buffer_clock_input {port buffer_cell max_length} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [$net getITerms]
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  set length [ord::dbu_to_microns [expr {abs($cx - $px) + abs($cy - $py)}]]
  set count [expr {int(ceil($length / $max_length)) - 1}]
  set cell [lindex [get_lib_cells */$buffer_cell] 0]
  set pins [get_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  # From the roots back to the pin: each new buffer takes over what the port drove.
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [ord::dbu_to_microns [expr {$px + ($cx - $px) * $index / ($count + 1)}]]
    set y [ord::dbu_to_microns [expr {$py + ($cy - $py) * $index / ($count + 1)}]]
    set buffer [insert_buffer -net [get_nets $port] -load_pins $pins -buffer_cell $cell -location [list $x $y] \
      -buffer_name clkbuf_in_${port}_$index -net_name clknet_in_${port}_$index]
    set inst [sta::sta_to_db_inst $buffer]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts [format "eco: %s input wire: %s %s at (%.1f, %.1f)" $port [$inst getName] $buffer_cell $x $y]
    set pins [get_pins -of_objects $buffer -filter "direction==input"]
  }
  return $count
}

# Net names of every marker in a detailed router's report (-output_drc), and of every signal
# net with a wire within window microns of a marker on the marker's layer or the layers next
# to it. Clock nets keep their wires, so that the balanced tree stays as it is. A missing
# report stops the stage, since the route before it always writes one. The neighbours are
# freed with the marker's own net because a route around kept wires has no room to move it:
# full-10's 5_2_route left one spacing marker on M3 between net1135 and a VSS via stack over
# the pin of its load, and a route of net1135 alone around the kept wires left the same marker
# through all 20 passes.
proc marker_nets {report window} {
  if {![file exists $report]} {
    fail "no marker report $report"
  }
  set stream [open $report]
  set names {}
  set windows {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
      set layers {}
      foreach tech_layer [[ord::get_db_tech] getLayers] {
        if {[$tech_layer getType] eq "ROUTING" && abs([$tech_layer getRoutingLevel] - $level) <= 1} {
          lappend layers [$tech_layer getName]
        }
      }
      lappend windows [concat [lmap value [list [expr {$x1 - $window}] [expr {$y1 - $window}] \
        [expr {$x2 + $window}] [expr {$y2 + $window}]] {expr {round($value * 1000)}}] [list $layers]]
    }
  }
  close $stream
  if {[llength $windows] == 0} {
    return [lsort -unique $names]
  }
  # Nets whose pins come within 10 um of a window, then their wires' boxes.
  set reach 10000
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set near 0
    foreach w $windows {
      lassign $w wx1 wy1 wx2 wy2 layers
      if {[tcl::mathfunc::min {*}$xs] - $reach <= $wx2 && [tcl::mathfunc::max {*}$xs] + $reach >= $wx1 &&
          [tcl::mathfunc::min {*}$ys] - $reach <= $wy2 && [tcl::mathfunc::max {*}$ys] + $reach >= $wy1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach box [wire_boxes [$net getWire]] {
      lassign $box box_layer bx1 by1 bx2 by2
      foreach w $windows {
        lassign $w wx1 wy1 wx2 wy2 layers
        if {$box_layer in $layers && $bx1 <= $wx2 && $bx2 >= $wx1 && $by1 <= $wy2 && $by2 >= $wy1} {
          lappend names [$net getName]
          set near 2
          break
        }
      }
      if {$near == 2} {
        break
      }
    }
  }
  return [lsort -unique $names]
}

# Free the nets that an edit touched since net_signatures gave before, the kept nets with a
# wire along a pin across a gcell line, and the nets of every marker that the route before
# left (its report in markers) with their neighbours within 1 um, list them in
# reports/6_<label>_nets.txt, and route them globally around every kept wire. The route is
# resistance-aware, as in the global-route stage, so that a rebuffered long net keeps to the
# upper layers: routed without it, full-7's trial put the lane_half broadcast on 536 um of M4
# to M6 in place of 120 um of M6 and M7 and lost 212 ps (runs/eco-incremental.rst).
proc reroute_changed {before label adjustment markers} {
  global build min_routing_layer max_routing_layer
  set touched [changed_nets $before [net_signatures]]
  puts "eco: [llength $touched] nets touched"
  set split [split_pin_nets $min_routing_layer]
  puts "eco: [llength $split] nets with a wire along a pin across a gcell line"
  set marked [marker_nets $markers 1.0]
  puts "eco: [llength $marked] nets at or within 1 um of the markers of [file tail $markers]"
  set block [ord::get_db_block]
  set freed {}
  foreach name [lsort -unique [concat $touched $split $marked]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend freed $net
  }
  set out [open $build/reports/6_${label}_nets.txt w]
  puts $out [join [lsort [lmap net $freed {$net getName}]] \n]
  close $out
  puts "eco: [llength $freed] nets to route again"
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
  foreach net $freed {
    grt::add_net_to_route $net
  }
  global_route -resistance_aware -verbose -congestion_iterations 50 \
    -congestion_report_file $build/reports/6_${label}_congestion.rpt
  report_overflow $build/reports/6_${label}_congestion.rpt $build/reports/6_${label}_overflow.txt
}
