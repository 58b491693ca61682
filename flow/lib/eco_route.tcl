# Detailed routing of the timing ECO, in a session of its own
#
# The ECO leaves every signal wire removed, and the whole block is routed again along its new
# global routes. Routing only the touched nets around the old wires stopped on DRT-1231 in all
# three trials on full-4 and full-5, each time at a scan pin of a net that the ECO had not
# touched. As the router's source reads, it raises this when an old wire meets a pin away from
# every access point that the new session computed for it.

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/routing.tcl
source $flow_lib/eco_edit.tcl
source $block_dir/route.tcl
source $block_dir/detail.tcl

step "loading the ECO database"
set ::clock_tree_built 1
load_stage 6_1_eco

if {[unrouted_nets] == 0} {
  puts "eco: no nets to route"
  save_stage 6_2_eco_route
  exit 0
}

step "removing every signal wire"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [unrouted_nets] nets to route"

step "detailed routing of the whole block"
set_thread_count $detail_route_threads
if {[catch {detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1} message]} {
  fail "ECO routing stopped: $message"
}
set_thread_count $threads
puts "route_markers [count_route_markers $build/reports/6_eco_drc.rpt]"
check_antennas -report_file $build/reports/6_eco_antenna.txt
save_stage 6_2_eco_route
