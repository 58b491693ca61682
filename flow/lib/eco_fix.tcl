# Last ECO on the routed database: slew, capacitance, hold and the clock input wire, repaired on
# the extracted parasitics of the final route, and routed again only where the edit needs it.
#
# The timing ECO before it (eco_repair.tcl, eco_route.tcl) routes every net again, which moves
# slack and slew after its repair: on full-9 it left hold at -2.9 ps at FF and 11 pins over the
# slew limit. This stage keeps every wire that it does not have to change, so its repair holds.
# It runs twice: on the timing ECO's route (FLOW_FIX_LABEL=fix, 6_3_fix), and once more on the
# extraction of its own freed route (FLOW_FIX_LABEL=last, 6_5_last_repair).

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/routing.tcl
source $flow_lib/extracted.tcl
source $flow_lib/eco_edit.tcl
source $block_dir/route.tcl
source $block_dir/fix.tcl

set label $::env(FLOW_FIX_LABEL)
# Each pass frees the nets at the markers that the route before it left.
set stages {fix {6_2_eco_route 6_3_fix 6_eco_drc.rpt} last {6_4_fix_route 6_5_last_repair 6_fix_drc.rpt}}
if {![dict exists $stages $label]} {
  fail "FLOW_FIX_LABEL is $label, not one of [dict keys $stages]"
}
lassign [dict get $stages $label] source target source_markers

step "loading $source"
set ::clock_tree_built 1
load_stage $source
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

if {[info exists ::env(FLOW_NO_ECO)]} {
  puts "eco: left out for a view of the routed database as it stands"
  save_stage $target
  exit 0
}

# Estimate from placement before the SPEF is read, so that the resizer re-estimates each net
# that it changes (EST-0027 otherwise).
estimate_parasitics -placement
read_extracted $source
report_slow_slack $build/reports/6_${label}_before_slack.txt
proc report_electrical {label} {
  puts [format "eco: %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Hold the slew to the hand-off aim in the second pass only. Sign-off reads the Liberty limit of
# 320 ps; the split of slow nets and design repair work from the violators of the limit in force.
if {$label eq "last"} {
  set_max_transition $last_max_slew [current_design]
}
report_electrical before

step "repair ($label)"
set before [net_signatures]
set masters [cell_masters]

if {$label eq "fix"} {
  # The clock input wire: the tree's root sits at the middle of its sinks, far from the clk pin,
  # and repair_design leaves clock nets alone. repair_clock_nets also buffered four long wires
  # inside the balanced tree, which moved hold by up to 10 ps after routing (runs/eco-fix.rst),
  # so only the input wire gets buffers here.
  buffer_clock_input $clock_port $fix_clock_buffer $fix_clock_wire_length

  # Slew and capacitance on the final wires, then setup (a no-op while it is met) and hold.
  # Design repair judges a net's wire from its own estimate, so a long net whose extracted
  # resistance alone sets its far loads' slew gets a wire-length bound, and a net whose loads
  # stay over the limit is split in two behind buffers.
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -max_wire_length $fix_max_wire_length
  puts "eco: [split_slow_nets $build/reports/6_fix_slew.txt $fix_split_buffer] buffers split slow nets"
  repair_timing -setup -setup_margin $setup_slack_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
  repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $fix_hold_buffer_percent
} else {
  # Split under new names, since the first pass's buffer names are taken.
  repair_design -slew_margin 0 -cap_margin $route_cap_margin -max_wire_length $fix_max_wire_length
  puts "eco: [split_slow_nets $build/reports/6_last_slew.txt $fix_split_buffer last_split] buffers split slow nets"
  # Keep the buffers already inserted if the repair reaches its budget (RSZ-0060), since
  # sign-off judges the hold that is left.
  if {[catch {repair_timing -hold -hold_margin $last_hold_margin -max_buffer_percent $last_hold_buffer_percent} message]} {
    puts "eco: hold repair stopped at its buffer budget: $message"
  }
}
report_electrical after

# Legalize only the new and resized cells.
legalize_changed $masters

# Route again only the touched nets and the kept nets whose wires the router could not keep.
step "global routing of the freed nets"
reroute_changed $before $label $fix_routing_adjustment $build/reports/$source_markers
save_stage $target
