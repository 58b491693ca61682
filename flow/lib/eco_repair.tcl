# Timing ECO on the routed database: repair on the extracted parasitics, then global routes of
# only the nets that the repair frees, around every kept wire

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/routing.tcl
source $flow_lib/extracted.tcl
source $flow_lib/eco_edit.tcl
source $block_dir/route.tcl
source $block_dir/eco.tcl

step "loading the routed database"
set ::clock_tree_built 1
load_stage 5_2_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# FLOW_NO_ECO=1 passes the routed database on as it stands, for a first look.
if {[info exists ::env(FLOW_NO_ECO)]} {
  puts "eco: left out for a view of the routed database as it stands"
  save_stage 6_1_eco
  exit 0
}

# Estimate from placement before the extracted SPEF is read, so that the resizer re-estimates
# each net that it changes. Without it, changed nets fall back to wire-load models (EST-0027)
# and setup repair stops after pin swaps.
estimate_parasitics -placement
read_extracted 5_2_route
report_slow_slack $build/reports/6_eco_before_slack.txt
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: no timing miss, nothing to repair"
  save_stage 6_1_eco
  exit 0
}

step "timing ECO"
set before [net_signatures]
set masters [cell_masters]

# Slew and capacitance first: long routed nets that global-route estimates did not see.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent

# Legalize only the new and resized cells.
legalize_changed $masters

# Route again only the touched nets and the kept nets whose wires the router could not keep.
# Every other net keeps its wires, so the repair made on their extracted parasitics stands.
step "global routing of the freed nets"
reroute_changed $before eco $eco_routing_adjustment $build/reports/5_2_route_drc.rpt
save_stage 6_1_eco
