# Scan shift held net, bad input

source flow/lib/common.tcl
read_lefs
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Collect the scan enable tree through its buffers.
set scan_nets {}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set scan_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Find the gate in front of the held flop and its input from scan_en.
set held [$block findNet $::env(HELD_NET)]
if {$held eq "NULL"} {
  puts "scan_held_bad: no net $::env(HELD_NET)"
  exit 1
}
set flop [driver_of $held]
set gate [driver_of [[$flop findITerm D] getNet]]
set enable ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [dict exists $scan_nets [$iterm getNet]]} {
    set enable $iterm
  }
}
if {$enable eq ""} {
  puts "scan_held_bad: no input of [$gate getName] comes from $scan_enable_port"
  exit 1
}

# Tie that input to the nearest tie-low cell.
lassign [$gate getLocation] gate_x gate_y
set low ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$low eq "" || $gap < $low_gap} {
      set low $inst
      set low_gap $gap
    }
  }
}
set low_net [[lindex [lmap iterm [$low getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
$gate setDoNotTouch 0
$enable disconnect
$enable connect $low_net
puts "scan_held_bad: [$gate getName]/[[$enable getMTerm] getName] in front of [$flop getName] tied to [$low_net getName]"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BAD_NETLIST)
