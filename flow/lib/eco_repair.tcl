# Timing ECO on the routed database: repair, then a global route of the freed nets or of the
# whole block

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/routing.tcl
source $flow_lib/extracted.tcl
source $flow_lib/eco_edit.tcl
source $block_dir/route.tcl
source $block_dir/eco.tcl

if {![info exists eco_reroute] || $eco_reroute ni {all freed}} {
  fail "eco_reroute in $block_dir/eco.tcl must be all or freed"
}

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
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent

# Legalize only the new and resized cells.
legalize_changed $masters

# Route again only the touched nets and the kept nets whose wires the router could not keep,
# around every other wire. 6_2_eco_route then judges the repair on the extraction of that route.
if {$eco_reroute eq "freed"} {
  step "global routing of the freed nets"
  reroute_changed $before eco $eco_routing_adjustment $build/reports/5_2_route_drc.rpt
  save_stage 6_1_eco
  exit 0
}
puts "eco: [llength [changed_nets $before [net_signatures]]] nets touched"

# Remove every signal wire and route the whole block globally again, since the ECO's detailed
# routing redoes every net. An incremental global route in this session stopped on GRT-0703
# once the resizer re-estimated changed nets from its routes. The freed route (eco_reroute)
# left setup at -52.4 ps and 28 pins over the slew limit at sign-off after the last ECO, with
# the lane_half broadcast in the RTL (runs/eco-incremental.rst, fourth attempt).
step "global routing of the ECO"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_thread_count $route_threads
pin_access
set_thread_count $threads
global_route -resistance_aware -verbose -congestion_iterations 50 -congestion_report_file $build/reports/6_eco_congestion.rpt
report_overflow $build/reports/6_eco_congestion.rpt $build/reports/6_eco_overflow.txt

# Repair again on the new global routes, as the global-route stage does. Without it the new
# routes left setup at -62.1 ps on the stall nets (-39.1 ps before the ECO) and 458 pins over
# the slew limit at sign-off (full-6).
step "repair with the new global routes"
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion_timing.rpt
report_overflow $build/reports/6_eco_congestion_timing.rpt $build/reports/6_eco_overflow.txt
check_placement -verbose
global_connect
save_stage 6_1_eco
