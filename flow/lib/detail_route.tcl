# Detailed routing stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/routing.tcl
source $block_dir/route.tcl
source $block_dir/detail.tcl

step "loading the global routes"
load_stage 5_1_grt
set overflow [report_overflow $build/reports/5_1_congestion_timing.rpt $build/reports/5_2_overflow_in.txt]
if {$overflow > 0 && ![info exists ::env(FLOW_ALLOW_OVERFLOW)]} {
  fail "global routing left $overflow overflowed tiles; detailed routing would not converge"
}

step "detailed routing"
set_thread_count $detail_route_threads
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set markers [count_route_markers $build/reports/5_2_route_drc.rpt]
puts "route_markers $markers"

step "checks"
check_antennas -report_file $build/reports/5_2_antenna.txt
save_stage 5_2_route
