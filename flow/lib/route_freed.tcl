# Detailed routing of an ECO's freed nets around every kept wire, in a session of its own:
# 6_4_fix_route after the last ECO (FLOW_FREED_LABEL=fix) and 6_6_last_route after the repair on
# its extraction (FLOW_FREED_LABEL=last), each of which lists the nets that it freed in
# reports/6_<label>_nets.txt. The timing ECO has a stage of its own (eco_route.tcl).

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/routing.tcl
source $flow_lib/eco_edit.tcl
source $block_dir/route.tcl
source $block_dir/detail.tcl

set label $::env(FLOW_FREED_LABEL)
set stages {fix {6_3_fix 6_4_fix_route} last {6_5_last_repair 6_6_last_route}}
if {![dict exists $stages $label]} {
  fail "FLOW_FREED_LABEL is $label, not one of [dict keys $stages]"
}
lassign [dict get $stages $label] from to

step "loading the ECO database $from"
set ::clock_tree_built 1
load_stage $from

set unrouted [unrouted_nets]
puts "eco: $unrouted nets to route"
if {$unrouted == 0} {
  save_stage $to
  exit 0
}

step "detailed routing of the freed nets"
set_thread_count $detail_route_threads
if {[catch {detailed_route -output_drc $build/reports/6_${label}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1} message]} {
  fail "ECO routing stopped: $message"
}
set_thread_count $threads
puts "route_markers [count_route_markers $build/reports/6_${label}_drc.rpt]"
check_antennas -report_file $build/reports/6_${label}_antenna.txt
save_stage $to
