#!/usr/bin/env bash
# Mutant equivalence check

set -u
cd "$(dirname "$0")/.."

mode=normal
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "usage: $0 [--bad]" >&2
    exit 2
    ;;
esac

build=${BUILD_DIR:-build/mutant_equiv}/$mode
start=$(date +%s)

progress() {
  echo "mutant-equiv: [$(( $(date +%s) - start )) s] $*"
}

finish() {
  echo "mutant-equiv: FAIL $*"
  exit 1
}

# Print a count with thousands separators
grouped() {
  sed ':again; s/\B[0-9]\{3\}\>/,&/; t again' <<< "$1"
}

for tool in iverilog vvp sed diff timeout; do
  command -v "$tool" > /dev/null || finish "$tool not found"
done
rm -rf "$build"
mkdir -p "$build" || finish "cannot create $build"

# unit, case file, label
if [ "$mode" = bad ]; then
  cases=(
    "ltm_reciprocal tests/cases/mutant_reciprocal_bad.sed bad case"
    "ltm_edge_weight tests/cases/mutant_edge_weight_bad.sed bad case"
  )
else
  cases=(
    "ltm_reciprocal tests/cases/mutant_reciprocal_4.sed mutant 4"
    "ltm_edge_weight tests/cases/mutant_edge_weight_20.sed mutant 20"
  )
fi

# Copy each unit under a new name and apply its mutation. The rename is done
# here rather than in the case file, so that a case file that matches nothing
# is seen as one.
mutants=()
declare -A label
for entry in "${cases[@]}"; do
  read -r unit case name <<< "$entry"
  original=rtl/$unit.sv
  renamed=$build/${unit}_renamed.sv
  copy=$build/${unit}_mutant.sv
  [ -f "$original" ] || finish "$original not found"
  [ -f "$case" ] || finish "$case not found"
  label[$unit]="$name ($unit)"

  sed "s/^module $unit\b/module ${unit}_mutant/" "$original" > "$renamed"
  [ "$(grep -c "^module ${unit}_mutant\b" "$renamed")" -eq 1 ] || finish "cannot rename module $unit in a copy of $original"

  sed -n '2p' "$case" | sed "s/^# /mutant-equiv: ${label[$unit]}: /"
  sed -f "$case" "$renamed" > "$copy" || finish "$case does not run"
  changed=$(diff "$renamed" "$copy" | grep -c '^>')
  [ "$changed" -gt 0 ] || finish "$case changes nothing in $original"
  diff "$renamed" "$copy" | sed -n 's/^\([0-9][0-9,]*\)c[0-9,]*$/\1/p' | while read -r line; do
    echo "mutant-equiv: ${label[$unit]}: $original line $line changed"
  done
  sed -n "s/^> \(.*\)/mutant-equiv:   \1/p" < <(diff "$renamed" "$copy")
  mutants+=("$copy")
done

# Build the original and the mutated units side by side
progress "compiling with $(iverilog -V 2>&1 | head -n 1)"
sources=(rtl/ltm_pkg.sv rtl/ltm_reciprocal.sv rtl/ltm_edge_weight.sv "${mutants[@]}" tests/mutant_equiv/mutant_equiv_tb.sv)
timeout 300 iverilog -g2012 -s mutant_equiv_tb -o "$build/mutant_equiv.vvp" "${sources[@]}" \
  > "$build/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: constant selects' "$build/compile.log" | grep -E ': (error|sorry):' | head -n 20
  finish "compile ended with status $status, see $build/compile.log"
fi

# Simulate both sweeps
progress "simulating, full log in $build/simulation.log"
timeout 300 vvp -n "$build/mutant_equiv.vvp" > "$build/simulation.log" 2>&1 &
simulator=$!
tail -n +1 -f --pid="$simulator" "$build/simulation.log" \
  | grep --line-buffered -E '^(mutant_equiv_tb|MISMATCH|ERROR|MUTANT EQUIV)'
wait "$simulator"
status=$?
[ "$status" -ne 124 ] || finish "the simulation timed out after 300 s"
[ "$status" -eq 0 ] || finish "the simulation ended with status $status, see $build/simulation.log"

# Sum up
passed=0
counts=()
failures=()
for unit in ltm_reciprocal ltm_edge_weight; do
  result=$(grep -E "^MUTANT EQUIV ${unit#ltm_} (PASS|FAIL)" "$build/simulation.log" | tail -n 1)
  if [[ "$result" == *" PASS "* ]]; then
    passed=$((passed + 1))
    counts+=("$(grouped "${result##* }")")
    echo "mutant-equiv: ${label[$unit]} PASS, equal on $(grouped "${result##* }") cases"
  elif [ -n "$result" ]; then
    reason=${result#*FAIL }
    echo "mutant-equiv: ${label[$unit]} FAIL $reason"
    if [[ "$reason" == *"first at "* ]]; then
      failures+=("${label[$unit]} first differs at ${reason#*first at }")
    else
      failures+=("${label[$unit]} $reason")
    fi
  else
    echo "mutant-equiv: ${label[$unit]} FAIL no result line, see $build/simulation.log"
    failures+=("${label[$unit]} gave no result")
  fi
done
grep -q '^MUTANT EQUIV FAIL' "$build/simulation.log" && failures+=("$(grep -m 1 '^MUTANT EQUIV FAIL' "$build/simulation.log")")

seconds=$(( $(date +%s) - start ))
if [ "${#failures[@]}" -eq 0 ] && [ "$passed" -eq 2 ]; then
  echo "mutant-equiv: PASS 2 of 2 mutants equal on ${counts[0]} and ${counts[1]} cases in $seconds s"
  exit 0
fi
finish "$passed of 2 mutants equal in $seconds s, ${failures[0]}"
