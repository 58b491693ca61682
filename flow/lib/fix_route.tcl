# Detailed routing of the last ECO, in a session of its own: only the nets that eco_fix.tcl
# freed, around every kept wire.

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/routing.tcl
source $flow_lib/eco_edit.tcl
source $block_dir/route.tcl
source $block_dir/detail.tcl

step "loading the ECO database"
set ::clock_tree_built 1
load_stage 6_3_fix

set unrouted [unrouted_nets]
puts "eco: $unrouted nets to route"
if {$unrouted == 0} {
  save_stage 6_4_fix_route
  exit 0
}

step "detailed routing of the freed nets"
set_thread_count $detail_route_threads
if {[catch {detailed_route -output_drc $build/reports/6_fix_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1} message]} {
  fail "ECO routing stopped: $message"
}
set_thread_count $threads
puts "route_markers [count_route_markers $build/reports/6_fix_drc.rpt]"
check_antennas -report_file $build/reports/6_fix_antenna.txt
save_stage 6_4_fix_route
