# Constraint checks of one mode

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
set mode $::env(FLOW_MODE)

step "loading 3_place in $mode mode"
read_libs
read_db $build/3_place.odb
set_parasitics
read_constraints [list [set ${mode}_sdc]]

step "checks"
check_timing_setup $mode
