# Clock net detours in the global routes
#
# Lists clock nets whose route guides run over three times their pins' half perimeter
# and at least 30 um, and tells whether their pins lie on both sides of a macro. Guides
# of one tile (pins and vias) are left out of the length.
#
# Usage: CHECK_DB=build/barinas_ltm/5_1_grt.odb openroad -exit -no_init scripts/clock_detours.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Macro outlines
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tile size from the smallest guide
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
  puts "clock_detours: FAIL no route guides in $::env(CHECK_DB)"
  exit 1
}

# Measure every clock net
set clock_nets 0
set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  incr clock_nets
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set span [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
  set length 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box dx] <= $tile && [$box dy] <= $tile} {
      continue
    }
    set length [expr {$length + max([$box dx], [$box dy]) / 1000.0}]
  }
  if {$span <= 0 || $length < 30.0 || $length < 3.0 * $span} {
    continue
  }
  set across 0
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx0 && $x1 > $mx1 && $y1 > $my0 && $y0 < $my1} {
      set across 1
    }
  }
  lappend detours [list [$net getName] [llength $xs] $span $length $across]
}

# Report
set across_count 0
foreach detour [lsort -real -decreasing -index 3 $detours] {
  lassign $detour name pins span length across
  incr across_count $across
  puts [format "clock_detour %s pins %d span %.1f um route %.1f um%s" $name $pins $span $length \
          [expr {$across ? " across a macro" : ""}]]
}
puts "clock_detours [llength $detours] of $clock_nets clock nets, $across_count across a macro"
