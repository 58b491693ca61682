# Clock tree stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $block_dir/clock.tcl

step "loading the placement"
load_stage 3_place

# Split each clock gate's load into clusters by location, and give every cluster a copy of the
# gate beside it. The gates then sit at the leaves of one tree, so that gated and free registers
# see the same insertion delay and each gate's clock arrives with its registers' own.
step "clock gate copies"
# A cluster is split in two while it holds more than size sinks or spans more than span
# (half-perimeter, in database units), so that every copy can drive its cluster directly.
proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_sinks [lrange $sorted $half end] $size $span]]
}
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $gate_copy_master]
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set clusters [split_sinks $sinks $gate_cluster_size [ord::microns_to_dbu $gate_cluster_span]]
  set number 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {$number == 0} {
      set copy $gate
      $gate swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$number"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
  }
}
puts "clock: [llength $gates] clock gates, $copies copies added, clusters of $gate_cluster_size sinks and $gate_cluster_span um at most"
detailed_placement

# Every register hangs one leaf driver below the tree: its gate copy, or a leaf buffer for the
# ungated ones. Ungated registers are clustered by the same rule as the gated ones, and the leaf
# buffer is chosen to match a gate copy's delay into such a cluster, so both reach the same
# arrival without balance buffers.
step "leaf buffers"
proc add_driver {master name input_net sinks} {
  set block [ord::get_db_block]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc pin_sink {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_net [[$block findBTerm $clock_port] getNet]
set registers {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend srams $iterm
  } elseif {![string match ICG* [$master getName]]} {
    lappend registers [pin_sink $iterm]
  }
}
set number 0
foreach cluster [split_sinks $registers $gate_cluster_size [ord::microns_to_dbu $gate_cluster_span]] {
  add_driver $leaf_buffer clkbuf_leaf_$number $clock_net $cluster
  incr number
}
puts "clock: [llength $registers] ungated registers on $number leaf buffers ($leaf_buffer)"

# Each SRAM gets a buffer beside its clock pin, one level below the tree like a leaf driver,
# sized so that the SRAM's arrival matches the registers'.
set number 0
foreach iterm $srams {
  add_driver $sram_buffer clkbuf_sram_$number $clock_net [list [pin_sink $iterm]]
  incr number
}
puts "clock: [llength $srams] SRAM clock buffers ($sram_buffer)"

# Check that only leaf drivers are left on the clock net.
set drivers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![string match ICG* [$master getName]] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $clock_port is no leaf driver"
  }
  lappend drivers [pin_sink $iterm]
}

# The tree is an H-tree along the core's length: one level per halving, down to a tap at the
# middle of each of 2^levels equal slices. A tap drives branch buffers, one for each group of
# nearby leaf drivers in its slice.
step "clock tree"
lassign [box_list [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set taps [expr {1 << $htree_levels}]
set slice [expr {($core_x1 - $core_x0) / double($taps)}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set members [dict create]
foreach driver $drivers {
  set index [expr {min($taps - 1, max(0, int(([lindex $driver 1] - $core_x0) / $slice)))}]
  dict lappend members $index $driver
}

proc add_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Branches and taps of each slice. A slice's leaf drivers are grouped by location under branch
# buffers, and its branch buffers under taps of at most tap_fanout each, so that a dense slice
# gets more taps rather than slower ones.
set level_nodes [dict create]
set branches 0
set tap_count 0
dict for {index group} $members {
  # The SRAM buffers hang on the taps, a level above the other leaf drivers, so that sizing
  # can clock the SRAMs ahead of the registers.
  set inputs {}
  set leaves {}
  foreach driver $group {
    if {[string match clkbuf_sram_* [[[lindex $driver 0] getInst] getName]]} {
      lappend inputs $driver
    } else {
      lappend leaves $driver
    }
  }
  set number 0
  foreach cluster [expr {[llength $leaves] ? [split_sinks $leaves $branch_fanout [ord::microns_to_dbu $branch_span]] : {}}] {
    set branch [add_driver $branch_buffer clkbuf_branch_${index}_$number $clock_net $cluster]
    lappend inputs [pin_sink [$branch findITerm A]]
    incr number
    incr branches
  }
  set slice_taps {}
  foreach cluster [split_sinks $inputs $tap_fanout [ord::microns_to_dbu $tap_span]] {
    lappend slice_taps [add_driver $tap_buffer clkbuf_tap_${index}_[llength $slice_taps] $clock_net $cluster]
    incr tap_count
  }
  dict set level_nodes $htree_levels $index $slice_taps
}
puts "clock: [dict size $members] slices of $taps with leaf drivers, $tap_count taps ($tap_buffer), $branches branch buffers ($branch_buffer)"

# H-tree levels up to the root, each node at the middle of the slices below it
for {set level [expr {$htree_levels - 1}]} {$level >= 0} {incr level -1} {
  set span [expr {1 << ($htree_levels - $level)}]
  dict for {index children} [dict get $level_nodes [expr {$level + 1}]] {
    set parent_index [expr {$index / 2}]
    if {![dict exists $level_nodes $level $parent_index]} {
      set x [expr {$core_x0 + ($parent_index + 0.5) * $span * $slice}]
      set name [expr {$level == 0 ? "clkbuf_root" : "clkbuf_h${level}_$parent_index"}]
      dict set level_nodes $level $parent_index [list [add_buffer $htree_buffer $name $x $middle_y]]
    }
    set parent [lindex [dict get $level_nodes $level $parent_index] 0]
    foreach child $children {
      [$child findITerm A] disconnect
      [$child findITerm A] connect [output_net $parent]
    }
  }
}
set root [lindex [dict get $level_nodes 0 0] 0]

# Trunk from the clock pin to the root. Every level of the H-tree runs along the core's middle
# line, and so does the clock pin, so the trunk runs trunk_offset north of that line: its first
# buffer stands at the pin, the others in equal stretches along the offset line, and the last
# directly above the root, from where it drops to the root. On full-16 the trunk shared the
# root's west branch's line, and the router detoured it by 30 um with hops down to M4.
set box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
lassign [$root getLocation] root_x root_y
set trunk_y [expr {$root_y + [ord::microns_to_dbu $trunk_offset]}]
set length [ord::dbu_to_microns [expr {abs($root_x - $pin_x)}]]
set stretches [expr {max(1, int(ceil($length / $trunk_stretch)))}]
set previous $root
for {set index $stretches} {$index >= 0} {incr index -1} {
  set x [expr {$pin_x + ($root_x - $pin_x) * $index / double($stretches)}]
  set y [expr {$index == 0 ? $pin_y : $trunk_y}]
  set trunk [add_buffer $trunk_buffer clkbuf_trunk_$index $x $y]
  [$previous findITerm A] connect [output_net $trunk]
  set previous $trunk
}
[$previous findITerm A] connect $clock_net
puts [format "clock: trunk of %.1f um in %d stretches and a drop of %.1f um (%s), root at (%.1f, %.1f)" $length $stretches $trunk_offset $trunk_buffer \
  [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# Give the trunk and the H-tree above the taps a wide rule on the upper layers, where the global
# router puts them. The kit's deck flags a short piece whose width is an even multiple of the
# minimum (M6.W.3, M7.W.3), which double width gave at every via stack on full-15, so the width
# is an odd multiple. A wire wider than the minimum needs the LEF's wide spacing, which is more
# than double the minimum spacing.
set widths {}
set spacings {}
foreach name $trunk_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [ord::dbu_to_microns [expr {$trunk_width_factor * [$layer getWidth]}]]
  lappend spacings $name [expr {max([ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]], $trunk_wide_spacing)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set wide 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(trunk_|root$|h[0-9])} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[output_net $inst] getName]
    incr wide
  }
}
puts "clock: $wide trunk and H-tree nets with the rule clock_trunk ($widths wide, $spacings apart)"

step "legalizing the tree"
detailed_placement
check_placement -verbose

# Size the drivers of each level, top down, so that their arrivals at SS close up. Every level
# has the same depth, so what is left comes from the loads: a lightly loaded driver gets a
# weaker cell of its kind, and a heavily loaded one a stronger cell.
step "driver sizing"
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Mean arrival at the input pins that a clock cell drives
proc load_arrival {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Size each driver of a level within its family so that the mean arrival at its loads comes
# closest to the target.
proc size_level {label drivers families target tolerance} {
  set resized 0
  set times {}
  foreach inst $drivers {
    set best [$inst getMaster]
    set best_error [expr {abs([load_arrival $inst] - $target)}]
    if {$best_error > $tolerance} {
      foreach name [dict get $families [expr {[string match ICG* [$best getName]] ? "gate" : "buffer"}]] {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set error [expr {abs([load_arrival $inst] - $target)}]
        if {$error < $best_error} {
          set best [$inst getMaster]
          set best_error $error
        }
      }
      $inst swapMaster $best
      incr resized
    }
    lappend times [load_arrival $inst]
  }
  set times [lsort -real $times]
  puts [format "clock: %s, %d drivers, target %.1f ps, %d resized, arrivals at the loads %.1f to %.1f ps" $label \
    [llength $drivers] $target $resized [lindex $times 0] [lindex $times end]]
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Drivers of each level, by name and master
set levels [dict create tap {} branch {} leaf {} sram {}]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(tap|branch|leaf|sram)_} [$inst getName] -> level]} {
    dict lappend levels $level $inst
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend levels leaf $inst
  }
}

# Each level aims at its own median, top down, so that it takes out what the levels above
# left. The SRAM buffers aim sram_lead_ps before the registers' median.
foreach round {1 2} {
  foreach {level label family} [list tap taps [dict create buffer $tap_masters] \
      branch branches [dict create buffer $branch_masters] \
      leaf "leaf drivers" [dict create buffer $leaf_masters gate $gate_copy_masters]] {
    set drivers [dict get $levels $level]
    size_level $label $drivers $family [median [lmap inst $drivers {load_arrival $inst}]] $sizing_tolerance_ps
  }
  set register_median [median [lmap inst [dict get $levels leaf] {load_arrival $inst}]]
  size_level "SRAM buffers" [dict get $levels sram] [dict create buffer $sram_masters] \
    [expr {$register_median - $sram_lead_ps}] $sizing_tolerance_ps
}
detailed_placement
check_placement -verbose

# Report the arrivals at SS with the tree's wires estimated on the clock layer.
estimate_parasitics -placement
set times {}
set sram_times {}
set sram_names [lmap inst [sram_instances] {$inst getName}]
dict for {pin corners} [dict get [::clock_arrival::latencies {}] $clock_port] {
  set time [expr {[dict get $corners slow] * 1e12}]
  if {[get_full_name [$pin instance]] in $sram_names} {
    lappend sram_times $time
  } else {
    lappend times $time
  }
}
if {![llength $times] || [llength $sram_times] != [llength $sram_names]} {
  fail "arrivals for [llength $times] registers and [llength $sram_times] of [llength $sram_names] SRAMs"
}
puts [format "clock: registers at SS min %.1f mean %.1f max %.1f ps, SRAMs %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
  [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
save_stage 4_1_tree
