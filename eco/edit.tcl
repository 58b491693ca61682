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

# tvalid after the port buffers: the first net from the port that feeds logic
set valid [[$block findBTerm s_grid_tvalid] getNet]
while {1} {
  set next ""
  foreach iterm [$valid getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![is_buffer [$iterm getInst]]} {
      set next ""
      break
    }
    set next [[output_iterm [$iterm getInst]] getNet]
  }
  if {$next eq ""} {
    break
  }
  set valid $next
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
foreach {label net} [list reset_n $reset_n reset $reset_high open_term $open_term valid $valid ready $ready last $last] {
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

# Scan enable: the branch of its tree nearest the group
set scan_nets {}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend pending [[output_iterm [$iterm getInst]] getNet]
    }
  }
}
set scan_branch ""
foreach net $scan_nets {
  foreach iterm [$net getITerms] {
    set gap [distance [$iterm getInst] $cell(nor0)]
    if {$scan_branch eq "" || $gap < $scan_gap} {
      set scan_branch $net
      set scan_gap $gap
    }
  }
}
puts "eco: scan_en branch [$scan_branch getName], [ord::dbu_to_microns $scan_gap] um from the group"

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
