# Parasitics for a check

# Routed stages read a SPEF from an extraction session of its own. Extraction inside the
# check's session left setup 140 ps better than the sign-off run on full-3 (+105.2 against
# -35.2 ps), and the register clock latencies at less than half of its figures.
proc check_parasitics {stage} {
  global build corners
  if {![string match 5_2_* $stage] && ![string match 6_* $stage]} {
    estimate_parasitics -placement
    return
  }
  # Each check extracts into a file of its own, so that the stage's SPEF, which the hand-off
  # views copy and read, is never rewritten under a run beside it.
  set spef $build/check_parasitics/$stage.[pid].spef
  file mkdir [file dirname $spef]
  set ::env(FLOW_EXTRACT_STAGE) $stage
  set ::env(FLOW_EXTRACT_SPEF) $spef
  if {[catch {exec openroad -exit -no_init -threads 4 flow/lib/extract.tcl > $build/logs/check_extract_$stage.[pid].log 2>@1} message]} {
    puts "check: FAIL, extraction of $stage failed: $message (log $build/logs/check_extract_$stage.[pid].log)"
    exit 1
  }
  unset ::env(FLOW_EXTRACT_SPEF)
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
