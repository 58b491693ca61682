# Detailed routing of the timing ECO, in a session of its own
#
# With eco_reroute "all" the ECO leaves every signal wire removed, and the whole block is routed
# again along its new global routes. With "freed" only the nets that the ECO freed are routed,
# around every kept wire, as in the last ECO. Either way the stage then reads the extraction of
# its own route, so that the ECO's repair is judged on the wires that it will keep.

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/routing.tcl
source $flow_lib/extracted.tcl
source $flow_lib/eco_edit.tcl
source $block_dir/route.tcl
source $block_dir/detail.tcl
source $block_dir/eco.tcl

step "loading the ECO database"
set ::clock_tree_built 1
load_stage 6_1_eco

if {[unrouted_nets] == 0} {
  puts "eco: no nets to route"
  save_stage 6_2_eco_route
  exit 0
}

if {$eco_reroute eq "all"} {
  step "removing every signal wire"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [unrouted_nets] nets to route"

step "detailed routing of the ECO ($eco_reroute)"
set_thread_count $detail_route_threads
if {[catch {detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1} message]} {
  fail "ECO routing stopped: $message"
}
set_thread_count $threads
puts "route_markers [count_route_markers $build/reports/6_eco_drc.rpt]"
check_antennas -report_file $build/reports/6_eco_antenna.txt
save_stage 6_2_eco_route

# Time the routed ECO on its own extraction: setup at SS, hold at FF and the slew and
# capacitance violations that the last ECO inherits.
estimate_parasitics -placement
read_extracted 6_2_eco_route
report_slow_slack $build/reports/6_eco_route_slack.txt
puts [format "eco: routed: %d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
