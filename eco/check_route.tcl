# Grid realignment ECO: routing rules around the changed nets

set build $::env(FLOW_BUILD)
set margin 0.03

read_db $build/eco_2_route.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $build/reports/eco_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream

# Check the box of the changed nets' wires with the router's own rule checker.
set box ""
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    puts "FLOW FAIL: $name has no wire"
    exit 1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                 [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
    }
  }
}
set pad [expr {2 * $units}]
set box [list [expr {[lindex $box 0] - $pad}] [expr {[lindex $box 1] - $pad}] [expr {[lindex $box 2] + $pad}] [expr {[lindex $box 3] + $pad}]]
drt::check_drc -box $box -output_file $build/reports/eco_route_check.rpt -marker_name eco

# Keep the markers that name a changed net, and turn each into a keep-out box for the next pass.
set stream [open $build/reports/eco_route_check.rpt]
set lines [split [read $stream] \n]
close $stream
set out [open $build/reports/eco_keepouts.txt a]
set found 0
foreach line $lines {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set ours 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $changed [string map {\\ {}} $name]] >= 0} {
        set ours 1
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer] && $ours} {
    puts $out [format "%s %.4f %.4f %.4f %.4f" $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    puts "eco: marker on $layer at $x1 $y1 next to a changed net"
    incr found
  }
}
close $out
puts "eco_route_markers $found"
