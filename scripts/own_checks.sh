#!/usr/bin/env bash
# Project checks beside sign-off

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/barinas_ltm}
stage=${CHECK_STAGE:-6_final}
out=${OWN_CHECKS_DIR:-$build/own_checks}
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

# An ECO database comes with its patched sources (rtl/ and tb/), the list of the spares that
# it connected, and the nets of its flops off the chains that scan_en holds (NET=VALUE).
sources=${CHECK_SOURCES:-.}
spares_used=${CHECK_SPARES_USED:-}
held=()
for entry in ${SCAN_HELD:-}; do
  held+=(--held "$entry")
done
unit_dir=$out/unit
[[ "$unit_dir" == /* ]] || unit_dir=$PWD/$unit_dir

# Link other sources into a folder with the checkout's tests, because the unit test script
# works from the folder above its own and reads its cases from tests/ there.
rtl_dir=rtl
unit_script=tb/run_unit_tests.sh
if [ "$sources" != . ]; then
  rtl_dir=$sources/rtl
  unit_root=$out/unit_sources
  rm -rf "$unit_root"
  mkdir -p "$unit_root"
  ln -s "$(realpath "$sources/rtl")" "$unit_root/rtl"
  ln -s "$(realpath "$sources/tb")" "$unit_root/tb"
  ln -s "$PWD/tests" "$unit_root/tests"
  unit_script=$unit_root/tb/run_unit_tests.sh
fi
echo "own_checks: $build/$stage.odb, sources in $sources${spares_used:+, spares in use from $spares_used}${SCAN_HELD:+, held nets $SCAN_HELD}"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_SETUP=flow/barinas_ltm/setup.tcl
export FLOW_BUILD=$build
export FLOW_FUNC_SDC=constraints/barinas_ltm_func.sdc
export FLOW_SHIFT_SDC=constraints/barinas_ltm_shift.sdc
openroad_run="openroad -exit -no_init -threads 4"

# Run one check, keep its log and its figure lines.
run_check() {
  local name=$1 pattern=$2
  shift 2
  echo "own_checks: $name"
  local status=0
  timeout 3600 "$@" > "$out/$name.log" 2>&1 || status=$?
  local figures
  figures=$(grep -E "$pattern" "$out/$name.log" | tr '\n' ';' | sed 's/;$//')
  if [ "$status" -eq 0 ]; then
    echo "$name PASS $figures" | tee -a "$summary"
  else
    echo "$name FAIL (exit $status) $figures" | tee -a "$summary"
  fi
}

floorplan_env=(CHECK_DB="$build/$stage.odb")
[ -z "$spares_used" ] || floorplan_env+=(CHECK_SPARES_USED="$spares_used")
run_check floorplan '^(ok|FAIL) ' env "${floorplan_env[@]}" $openroad_run scripts/check_floorplan.tcl
for corner in slow fast; do
  run_check "clock_skew_$corner" '^(clock_skew|clock_latency|port_register|sram_latency)' env CHECK_STAGE="$stage" CHECK_CORNER="$corner" $openroad_run scripts/clock_skew.tcl
done
run_check stall_slack '^stall_slack' env CHECK_STAGE="$stage" $openroad_run scripts/stall_slack.tcl
run_check scan_shift "^scan_shift" env BUILD_DIR="$out/scan" bash scripts/scan_shift.sh "${held[@]}" "$build/$stage.odb"
run_check reset_xcheck '^reset_xcheck' env BUILD_DIR="$out/xcheck" RTL_DIR="$rtl_dir" bash scripts/reset_xcheck.sh
run_check sweep_time '^(FIGURE|ltm_sweep|unit:)' env BUILD_DIR="$unit_dir" bash "$unit_script"

failed=$(grep -c ' FAIL' "$summary")
echo "own_checks: $(wc -l < "$summary") run, $failed failed; summary in $summary"
[ "$failed" -eq 0 ]
