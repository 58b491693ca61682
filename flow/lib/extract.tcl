# Extraction in a session of its own: extract_parasitics drops the router's patches from the
# database in memory, so a stage that writes the database takes its parasitics from this
# session's SPEF instead.
#
# Reads FLOW_EXTRACT_STAGE.odb from the build folder and writes FLOW_EXTRACT_STAGE.spef.

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl

set stage $::env(FLOW_EXTRACT_STAGE)
step "extracting $stage"
file delete -force $build/$stage.spef
load_stage $stage
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$stage.spef
if {![file exists $build/$stage.spef]} {
  fail "no parasitics extracted from $stage"
}
step "wrote $stage.spef"
