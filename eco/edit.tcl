# Grid realignment ECO: spare connections

set flow_lib flow/lib
source $flow_lib/common.tcl
source $flow_lib/eco_edit.tcl
set base $::env(ECO_BASE)

step "loading the release 1.1 database"
set ::clock_tree_built 1
read_libs
read_db $base/6_final.odb
set_parasitics
read_flow_constraints
set block [ord::get_db_block]

# Find one instance by a regular expression on its name.
proc find_inst {pattern} {
  set found [lsearch -all -inline -regexp [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern, not one"
  }
  return [$::block findInst [lindex $found 0]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  fail "[$inst getName] has no input"
}

# Return the instance that drives a net, or "" for a port.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow a net back through buffers to the cell or port that sources it.
proc source_of {net} {
  set inst [driver $net]
  while {$inst ne "" && [is_buffer $inst]} {
    set net [[input_iterm $inst] getNet]
    set inst [driver $net]
  }
  if {$inst eq ""} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return [$inst getName]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Find the input of a register's D gate whose source is the unit's reset register.
proc reset_input {register reset} {
  set gate [driver [[pin $register D] getNet]]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_of [$iterm getNet]] eq [$reset getName]} {
      return $iterm
    }
  }
  fail "no input of [$gate getName] comes from [$reset getName]"
}

# Highest routing level that a net's wire reaches, 0 for a net without a wire.
proc wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set level [expr {max($level, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set level [expr {max($level, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# Nets of a buffer tree below a net, the net itself first.
proc buffer_tree {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend pending [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  return $nets
}

# Of the nets given that feed logic, the one with a pin nearest an instance whose wire stays
# within the ECO's routing layers, since a net that is routed again loses its wires on the
# layers above, and a net between two buffers would load the path that it buffers.
proc nearest_net {nets inst} {
  global route_top_level
  set best ""
  foreach net $nets {
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        set logic 1
      }
    }
    if {!$logic || [wire_level $net] > $route_top_level} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gap [distance [$iterm getInst] $inst]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    fail "no net of [[lindex $nets 0] getName] stays within the routing layers"
  }
  return $best
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

step "finding the nets of the grid input unit"
set reset [find_inst {^rst_grid_in\$}]
set pin_valid [find_inst {^u_grid_in\.pin_valid\$}]
set count0 [find_inst {^u_grid_in\.grid_count\\\[0\\\]\$}]
set tready [find_inst {^u_grid_in\.s_grid_tready\$}]

# Reset terms of pin_valid and the count's bit 0, both on the buffered QN of the reset register
set pin_valid_reset [reset_input $pin_valid $reset]
set count0_reset [reset_input $count0 $reset]
set reset_n [$pin_valid_reset getNet]
if {[$count0_reset getNet] ne $reset_n} {
  fail "pin_valid and grid_count\[0\] take the reset from different nets"
}

# Reset of active-high polarity: the inverter on the same net
set reset_high ""
foreach iterm [$reset_n getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set reset_high [[output_iterm [$iterm getInst]] getNet]
  }
}
if {$reset_high eq ""} {
  fail "no inverter on [$reset_n getName]"
}

# Reset AND not-closing: the input of tready's D gate driven by a gate on the reset
set open_term ""
set tready_gate [driver [[pin $tready D] getNet]]
foreach iterm [$tready_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set gate [driver [$iterm getNet]]
  if {$gate eq "" || [is_buffer $gate]} {
    continue
  }
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] eq $reset_n} {
      set open_term [$iterm getNet]
    }
  }
}
if {$open_term eq ""} {
  fail "no input of [$tready_gate getName] comes from a gate on the reset"
}

# tready in true polarity: the logic net behind the output buffers
set ready [[$block findBTerm s_grid_tready] getNet]
while {[is_buffer [driver $ready]]} {
  set ready [[input_iterm [driver $ready]] getNet]
}
set inverter [driver $ready]
if {![string match INV* [[$inverter getMaster] getName]] || [source_of [[input_iterm $inverter] getNet]] ne [$tready getName]} {
  fail "[$ready getName] is not the inverted QN of [$tready getName]"
}

set last [[$block findBTerm s_grid_tlast] getNet]
if {[llength [$last getITerms]] != 0} {
  fail "s_grid_tlast already has a load"
}
foreach {label net} [list reset_n $reset_n reset $reset_high open_term $open_term ready $ready last $last] {
  puts "eco: $label is [$net getName]"
}

step "choosing the spare group"
# Take the complete group nearest the unit's registers.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+[0-9]+)_flop0$} [$inst getName] -> prefix]} {
    lappend groups [list [distance $inst $pin_valid] $prefix]
  }
}
set prefix [lindex [lsort -integer -index 0 $groups] 0 1]
puts "eco: spare group $prefix"
foreach kind {buf0 ao0 nand0 nand1 aoi0 nor0 nor1 inv0 flop0} {
  set cell($kind) [find_inst ^${prefix}_$kind\$]
  $cell($kind) setDoNotTouch 0
}

# Delay TLAST for hold with three more buffers: the group's last one and the two of the
# nearest other group. The port's minimum input delay meets a flop whose clock arrives
# 28 ps after the tree mean, and the path missed hold at FF by 12 ps with the first buffer alone.
set others [lsearch -all -inline -index 1 -not -exact [lsort -integer -index 0 [lmap entry $groups {
  list [distance [find_inst ^[lindex $entry 1]_buf0\$] $cell(buf0)] [lindex $entry 1]
}]] $prefix]
set hold_prefix [lindex $others 0 1]
puts "eco: hold buffers from $hold_prefix"
foreach {kind name} [list hold0 ${prefix}_buf1 hold1 ${hold_prefix}_buf0 hold2 ${hold_prefix}_buf1] {
  set cell($kind) [find_inst ^$name\$]
  $cell($kind) setDoNotTouch 0
}

set out [open $build/reports/eco_spares.txt w]
foreach kind [lsort [array names cell]] {
  puts $out [$cell($kind) getName]
}
close $out
set low [$block findNet ${prefix}_low]
set high [$block findNet ${prefix}_high]

# tvalid and scan_en: the branch of each buffer tree nearest the group, after the port buffer
set routing_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M5"}]
set route_top_level [[[ord::get_db_tech] findLayer [lindex [split $routing_layers -] 1]] getRoutingLevel]
set valid [nearest_net [lrange [buffer_tree [[$block findBTerm s_grid_tvalid] getNet]] 1 end] $cell(ao0)]
set scan_branch [nearest_net [lrange [buffer_tree [[$block findBTerm $scan_enable_port] getNet]] 1 end] $cell(nor0)]
puts "eco: valid is [$valid getName], scan_en branch [$scan_branch getName]"

step "connecting the spares"
set nets_before [net_signatures]

proc connect_pins {net args} {
  foreach {inst name} $args {
    set iterm [pin $inst $name]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Buffer TLAST at the group, since a port must meet logic through a buffer.
connect_pins $last $cell(buf0) A
connect_pins [new_net eco_grid_last] $cell(buf0) Y $cell(hold0) A
connect_pins [new_net eco_grid_last_hold0] $cell(hold0) Y $cell(hold1) A
connect_pins [new_net eco_grid_last_hold1] $cell(hold1) Y $cell(hold2) A
connect_pins [new_net eco_grid_last_hold2] $cell(hold2) Y $cell(nand0) B

# accept = tvalid AND tready, on the AO22 with its second pair left tied low
connect_pins $valid $cell(ao0) A1
connect_pins $ready $cell(ao0) A2
connect_pins [new_net eco_grid_accept] $cell(ao0) Y $cell(nand0) A
connect_pins [new_net eco_grid_keep] $cell(nand0) Y $cell(nand1) B

# Set or hold drop: (closing OR drop) AND NOT reset
set drop_n [new_net eco_grid_drop_n]
connect_pins $open_term $cell(aoi0) A1
connect_pins $drop_n $cell(aoi0) A2
connect_pins $reset_high $cell(aoi0) B1
connect_pins $high $cell(aoi0) B2
connect_pins [new_net eco_grid_arm] $cell(aoi0) Y $cell(nand1) A
connect_pins [new_net eco_grid_hold_n] $cell(nand1) Y $cell(nor0) A
connect_pins $scan_branch $cell(nor0) B
connect_pins [new_net eco_grid_drop_next] $cell(nor0) Y $cell(flop0) D
connect_pins $drop_n $cell(flop0) QN $cell(inv0) A

# Reset pin_valid and the count's bit 0 while dropping.
connect_pins [new_net eco_grid_drop] $cell(inv0) Y $cell(nor1) B
connect_pins $reset_high $cell(nor1) A
set reset_drop [new_net eco_grid_reset_n]
connect_pins $reset_drop $cell(nor1) Y
$pin_valid_reset disconnect
$pin_valid_reset connect $reset_drop
$count0_reset disconnect
$count0_reset connect $reset_drop

# Release the NAND2 inputs that the group tied high.
foreach kind {nand0 nand1} {
  foreach name {A B} {
    if {[[pin $cell($kind) $name] getNet] eq $high} {
      fail "$kind $name is still tied"
    }
  }
}

# Read the new paths before routing, on placement estimates for the nets without wires.
step "timing of the new paths before routing"
estimate_parasitics -placement
report_checks -corner slow -path_delay max -to [get_pins -of_objects [get_nets eco_grid_drop_next]] -digits 1 > $build/reports/eco_paths_placed.txt
report_checks -corner slow -path_delay max -through [get_pins -of_objects [get_nets eco_grid_reset_n]] -digits 1 >> $build/reports/eco_paths_placed.txt
report_checks -corner fast -path_delay min -to [get_pins -of_objects [get_nets eco_grid_drop_next]] -digits 1 >> $build/reports/eco_paths_placed.txt
report_checks -corner fast -path_delay min -through [get_pins -of_objects [get_nets eco_grid_reset_n]] -digits 1 >> $build/reports/eco_paths_placed.txt
foreach line [split [exec grep -E {slack|Startpoint} $build/reports/eco_paths_placed.txt] \n] {
  puts "eco: [string trim $line]"
}

step "removing the wires of the changed nets"
set changed [changed_nets $nets_before [net_signatures]]
foreach net [lmap name $changed {$block findNet $name}] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $build/reports/eco_nets.txt w]
foreach name [lsort $changed] {
  puts $out $name
}
close $out
puts "eco: [llength $changed] nets changed"

save_stage eco_1_edit
write_def $build/eco_1_edit.def
