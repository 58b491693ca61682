# Grid realignment ECO: final views

set flow_lib flow/lib
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/routing.tcl
source $flow_lib/extracted.tcl
source eco/checks.tcl

# Fill stays as release 1.1 placed it, since the ECO moves no cell.
step "loading the routed ECO"
set ::clock_tree_built 1
load_stage eco_2_route
check_placement -verbose

step "hand-off views"
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $build/6_final.v

step "checks"
read_extracted 6_final
report_slow_slack $build/reports/6_final_slack.txt
report_cells $build/reports/6_final_cells.txt
report_eco_spares $build/reports/eco_spares.txt
check_supplies 0
check_antennas -report_file $build/reports/6_antenna.txt

# Time the new paths: from the TLAST port, into drop, and from drop into the unit's registers.
set drop [get_cells -filter "ref_name == DFFHQNx1_ASAP7_75t_L" [get_cells -of_objects [get_nets eco_grid_drop_n]]]
report_checks -corner slow -path_delay max -through [get_pins -of_objects [get_nets eco_grid_last]] -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/eco_paths.txt
report_checks -corner slow -path_delay max -to [get_pins -of_objects [get_nets eco_grid_drop_next]] -group_path_count 3 -digits 1 >> $build/reports/eco_paths.txt
report_checks -corner slow -path_delay max -through [get_pins -of_objects [get_nets eco_grid_reset_n]] -digits 1 >> $build/reports/eco_paths.txt
report_checks -corner fast -path_delay min -to [get_pins -of_objects [get_nets eco_grid_drop_next]] -digits 1 >> $build/reports/eco_paths.txt
report_checks -corner fast -path_delay min -through [get_pins -of_objects [get_nets eco_grid_reset_n]] -digits 1 >> $build/reports/eco_paths.txt
foreach line [split [exec grep -E {slack|Startpoint|Endpoint} $build/reports/eco_paths.txt] \n] {
  puts "eco: [string trim $line]"
}
