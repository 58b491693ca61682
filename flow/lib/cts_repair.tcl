# Clock tree repair stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl

# Read the constraints with the tree built, so that port budgets count from the mean arrival.
step "loading the clock tree"
set ::clock_tree_built 1
load_stage 4_1_tree
estimate_parasitics -placement
report_clock_latency -digits 1
report_slow_slack $build/reports/4_1_tree_slack.txt

# Buffer the enables, which now fan out to every copy of their gate.
step "design repair"
repair_design

step "timing repair with the tree"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent 20
step "detailed placement"
detailed_placement
check_placement -verbose
global_connect

step "checks"
estimate_parasitics -placement
report_slow_slack $build/reports/4_cts_slack.txt
report_cells $build/reports/4_cts_cells.txt
check_macros 10 8.0
check_spares
check_supplies 0
check_timing_setup flow
save_stage 4_cts
