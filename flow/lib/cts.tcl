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

# Take the SRAM clock pins off the clock net while the tree is built, so that the builder
# makes no separate macro tree, and hang each on the leaf net nearest its pin afterwards.
step "clock tree"
set sram_clocks {}
foreach inst [sram_instances] {
  set pin [$inst findITerm $sram_clock_pin]
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}
# The tree is built and balanced with M5's capacitance scaled as set_parasitics scales the
# signal layers, so its arrivals read about 22 ps later than the stage checks' estimate, which
# keeps the platform's M5 values. In trials on full-8's placement, this gave 43.6 ps of
# estimated skew at SS after the tree stage. With the platform's values the builder left
# u_grid_in's leaves 70 ps after the mean (84.5 ps).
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

# Build one tree for the gate copies and the free registers. The builder otherwise takes a clock
# gate for a sink with insertion delay, like a macro, and moves the registers to a tree of their
# own (clk_regs) that shares only the clock pin with the gates' tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -no_insertion_delay

# Leaf nets of ungated registers: those that reach the clock port through buffers alone.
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
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the same net as the
# nearest register leaf's buffer. Hung on the register leaf itself, the SRAM pin loaded that
# leaf, and its registers came up to 40 ps later than the mean at SS (trial on full-8's tree).
set sram_buffers 0
dict for {inst net} $sram_clocks {
  set pin [$inst findITerm $sram_clock_pin]
  set leaf [nearest_leaf $pin $leaves]
  if {$leaf eq ""} {
    fail "no clock leaf for [$inst getName]"
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$sram_buffers"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr sram_buffers
  puts "clock: [$inst getName] on [$sram_net getName], beside [$leaf getName]"
}

# Delay each leaf cluster whose registers see the clock well before the median arrival, by
# delay buffers in front of its registers, so that the early tail of the tree closes up. The
# target lies a little after the median, since the late tail cannot be moved this way.
step "leaf balancing"
set ::clock_tree_built 1
read_flow_constraints
# Clusters are balanced twice: on the tree as built, and again once its buffers are legal. In
# the trial on full-8's placement, legalizing moved the tree enough that ten u_config
# registers on one leaf read 40 ps before the mean, and no buffer had been put in front of them.
# Each round aims at its own median plus the offset. Legalizing moved the median 12 ps later
# in the trials, so the second round also lifts the clusters that stayed at the first target.
proc balance_leaves {round} {
  global clock_port balance_offset_ps balance_load_step_ps balance_step_ps balance_buffer balance_load_buffer
  estimate_parasitics -placement
  set groups {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_port] {
    dict lappend groups [get_full_name [$pin net]] [list $pin [expr {[dict get $times slow] * 1e12}]]
  }
  set all_times [lsort -real [concat {*}[lmap {net members} $groups {lmap member $members {lindex $member 1}}]]]
  set median [lindex $all_times [expr {[llength $all_times] / 2}]]
  set target [expr {$median + $balance_offset_ps}]
  set inserted 0
  dict for {net members} $groups {
    set times [lmap member $members {lindex $member 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set late [expr {$target - $mean}]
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
        -buffer_name clkbalance_${round}_$inserted -net_name clkbalance_net_${round}_$inserted
      incr inserted
    }
  }
  puts [format "clock: round %d, median arrival %.1f ps, target %.1f ps, %d balance buffers" $round $median $target $inserted]
}
balance_leaves 1

step "legalizing the tree"
detailed_placement
balance_leaves 2
detailed_placement
check_placement -verbose
save_stage 4_1_tree
