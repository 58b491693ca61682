# Repair on the extraction of the freed route

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/routing.tcl
source $flow_lib/extracted.tcl
source $flow_lib/eco_edit.tcl
source $block_dir/route.tcl
source $block_dir/fix.tcl

step "loading the routed database of the last ECO"
set ::clock_tree_built 1
load_stage 6_4_fix_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

if {[info exists ::env(FLOW_NO_ECO)]} {
  puts "eco: left out for a view of the routed database as it stands"
  save_stage 6_5_last_repair
  exit 0
}

# Estimate from placement before the SPEF is read, so that the resizer re-estimates each net
# that it changes.
estimate_parasitics -placement
read_extracted 6_4_fix_route
report_slow_slack $build/reports/6_last_before_slack.txt
proc report_electrical {label} {
  puts [format "eco: %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Hold the slew to the hand-off aim in this session only. Sign-off reads the Liberty limit of
# 320 ps; the split of slow nets and design repair work from the violators of the limit in force.
set_max_transition $last_max_slew [current_design]
report_electrical before

step "repair on the freed route"
set before [net_signatures]
set masters [cell_masters]
repair_design -slew_margin 0 -cap_margin $route_cap_margin -max_wire_length $fix_max_wire_length
puts "eco: [split_slow_nets $build/reports/6_last_slew.txt $fix_split_buffer last_split] buffers split slow nets"
repair_timing -hold -hold_margin $last_hold_margin -max_buffer_percent $fix_hold_buffer_percent
report_electrical after
legalize_changed $masters

step "global routing of the freed nets"
reroute_changed $before last $fix_routing_adjustment $build/reports/6_fix_drc.rpt
save_stage 6_5_last_repair
