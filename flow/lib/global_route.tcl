# Global routing stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/routing.tcl
source $block_dir/route.tcl

step "loading the clock tree"
set ::clock_tree_built 1
load_stage 4_cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

step "global routing"
set_thread_count $route_threads
pin_access
set_thread_count $threads
# Without -allow_congestion the router stops the stage with an error on any overflow left.
# Route resistance-aware: without it, five clock nets across SRAMs went around them at up
# to ten times their span, and the registers behind them were up to 215 ps late (full-3).
global_route -resistance_aware -verbose -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt
report_overflow $build/reports/5_1_congestion.rpt $build/reports/5_1_overflow.txt

# Repair with the routed wires, then route the changed nets again.
step "repair with global routes"
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes

# Leave hold to the tree stage and the routed ECO: with global-route parasitics, hold repair
# of 3,451 endpoints ran for over 50 minutes without finishing its first report.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt
report_overflow $build/reports/5_1_congestion_timing.rpt $build/reports/5_1_overflow.txt

step "checks"
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_slow_slack $build/reports/5_1_grt_slack.txt
report_cells $build/reports/5_1_grt_cells.txt
check_supplies 0
write_guides $build/5_1_grt.guide
save_stage 5_1_grt
