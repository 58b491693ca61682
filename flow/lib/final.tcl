# Final stage: fill and hand-off views

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/routing.tcl
source $flow_lib/extracted.tcl
source $block_dir/route.tcl

step "loading the routed database of the last repair"
set ::clock_tree_built 1
load_stage 6_6_last_route

step "fill"
# Each Vt in use needs its own fillers, since the placer keeps a row's implant: the setting
# names the LVT fillers, and the same fillers of the other Vts join them.
set fillers {}
foreach master $fill_cells {
  foreach tag $vt_tags {
    lappend fillers [regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$tag"]
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

step "hand-off views"
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $build/6_final.v

step "checks"
read_extracted 6_final
report_slow_slack $build/reports/6_final_slack.txt
report_cells $build/reports/6_final_cells.txt
check_spares
check_supplies 0
check_antennas -report_file $build/reports/6_antenna.txt
