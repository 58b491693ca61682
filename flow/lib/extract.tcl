# Extraction in a session of its own: extract_parasitics drops the router's patches from the
# database in memory, so a stage that writes the database takes its parasitics from this
# session's SPEF instead.
#
# Reads FLOW_EXTRACT_STAGE.odb from the build folder and writes FLOW_EXTRACT_STAGE.spef there,
# or the file that FLOW_EXTRACT_SPEF names.

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl

set stage $::env(FLOW_EXTRACT_STAGE)
set spef [expr {[info exists ::env(FLOW_EXTRACT_SPEF)] ? $::env(FLOW_EXTRACT_SPEF) : "$build/$stage.spef"}]
step "extracting $stage"
file delete -force $spef
load_stage $stage
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
if {![file exists $spef]} {
  fail "no parasitics extracted from $stage"
}
step "wrote $spef"
