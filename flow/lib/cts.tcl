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
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] [split_sinks [lrange $sorted $half end] $size]]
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
  set clusters [split_sinks $sinks $gate_cluster_size]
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
puts "clock: [llength $gates] clock gates, $copies copies added, clusters of $gate_cluster_size sinks at most"
detailed_placement

# Take the SRAM clock pins off the clock net while the tree is built, so that the builder
# makes no separate macro tree, and hang each on the leaf net nearest its pin afterwards.
step "clock tree"
set sram_clocks {}
foreach inst [sram_instances] {
  set pin [$inst findITerm $sram_clock_pin]
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}
set_wire_rc -clock -layer $clock_wire_layer

# Leave each compact gate copy to drive its own cluster. The tree builder otherwise treats every
# gated net as a clock of its own and puts three buffers under each copy. A cluster spread wider
# than the copy can drive keeps its tree, because a copy into a 110 um cluster broke the clock
# slew limit. This calls the builder's skip list directly, because set_cts_config -skip_nets
# fails in this OpenROAD release.
set skipped 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= $gate_copy_span} {
    cts::set_skip_clock_nets $net
    incr skipped
  } else {
    incr kept
  }
}
puts "clock: $skipped gate copies drive their clusters directly, $kept spread ones keep a tree"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none

# Leaf nets of the ungated tree: those that reach the clock port through buffers alone.
proc ungated {net} {
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm QN] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]] && [drives_registers $net] && [ungated $net]} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
proc nearest_leaf {pin leaves} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
dict for {inst net} $sram_clocks {
  set pin [$inst findITerm $sram_clock_pin]
  set leaf [nearest_leaf $pin $leaves]
  if {$leaf eq ""} {
    fail "no clock leaf for [$inst getName]"
  }
  $pin connect $leaf
  puts "clock: [$inst getName] on [$leaf getName]"
}

# Delay each leaf cluster whose registers see the clock well before the median arrival, by
# delay buffers in front of its registers, so that the early tail of the tree closes up. The
# target lies a little after the median, since the late tail cannot be moved this way.
step "leaf balancing"
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
set groups {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_port] {
  dict lappend groups [get_full_name [$pin net]] [list $pin [expr {[dict get $times slow] * 1e12}]]
}
set all_times [lsort -real [concat {*}[lmap {net members} $groups {lmap member $members {lindex $member 1}}]]]
set median [lindex $all_times [expr {[llength $all_times] / 2}]]
set inserted 0
dict for {net members} $groups {
  set times [lmap member $members {lindex $member 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set late [expr {$median + $balance_offset_ps - $mean}]
  if {$late < $balance_load_step_ps / 2.0} {
    continue
  }
  set count [expr {1 + max(0, int(($late - $balance_load_step_ps) / $balance_step_ps + 0.5))}]
  set pins [lmap member $members {lindex $member 0}]
  set xs {}
  set ys {}
  foreach member $members {
    set iterm [sta::sta_to_db_pin [lindex $member 0]]
    set box [$iterm getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  # Each new buffer goes in next to the registers, so the last one drives them.
  for {set step 0} {$step < $count} {incr step} {
    set cell [expr {$step == $count - 1 ? $balance_load_buffer : $balance_buffer}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clkbalance_$inserted -net_name clkbalance_net_$inserted
    incr inserted
  }
}
puts [format "clock: median arrival %.1f ps, %d balance buffers" $median $inserted]

step "legalizing the tree"
detailed_placement
check_placement -verbose
save_stage 4_1_tree
