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

# A retry session (below) first removes the wires of the nets that the last attempt left open.
# Each keeps its stored global route, so the router takes it along the layers and with the rule
# that it had.
set block [ord::get_db_block]
set open_names [expr {[info exists ::env(FLOW_OPEN_NETS)] ? $::env(FLOW_OPEN_NETS) : {}}]
foreach name $open_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getGuides]]} {
    fail "open net $name is not in the block or has no global route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: wire of the open net $name removed"
}

set unrouted [unrouted_nets]
puts "eco: $unrouted nets to route"
if {$unrouted == 0} {
  save_stage $to
  exit 0
}

# The router moves kept wires while it routes the freed nets around them, and can leave a kept
# net open. It then stops with DRT-0206 after naming each open net in the stage's log. The
# stage is then run once more in a session of its own, with those nets' wires removed.
step "detailed routing of the freed nets"
set_thread_count $detail_route_threads
if {[catch {detailed_route -output_drc $build/reports/6_${label}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1} message]} {
  set names {}
  set log $build/logs/$to.log
  if {[file exists $log]} {
    after 2000
    set stream [open $log]
    foreach {-> name} [regexp -all -inline {checkConnectivity break, net (\S+)} [read $stream]] {
      lappend names $name
    }
    close $stream
  }
  set names [lsort -unique $names]
  if {[llength $open_names] || ![llength $names]} {
    fail "ECO routing stopped: $message"
  }
  puts "eco: routing stopped with open nets $names, routing again in a new session"
  if {[catch {exec env FLOW_OPEN_NETS=$names openroad -exit -no_init -threads 4 [info script] >@ stdout 2>@ stderr} message]} {
    fail "ECO routing stopped again: $message"
  }
  exit 0
}
set_thread_count $threads
puts "route_markers [count_route_markers $build/reports/6_${label}_drc.rpt]"
check_antennas -report_file $build/reports/6_${label}_antenna.txt
save_stage $to
