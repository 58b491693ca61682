#!/usr/bin/env bash
# Survivor monitors on the bench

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

build=${BUILD_DIR:-build/survivor_monitors}/$mode
threads=${THREADS:-3}
monitor=tests/survivors/ltm_survivor_monitor.sv
bad_case=tests/cases/survivor_monitors_bad.sed
start=$(date +%s)

progress() {
  echo "survivor-monitors: [$(( $(date +%s) - start )) s] $*"
}

finish() {
  echo "survivor-monitors: FAIL $*"
  exit 1
}

for tool in verilator python3 sed diff timeout; do
  command -v "$tool" > /dev/null || finish "$tool not found"
done
rm -rf "$build"
mkdir -p "$build" || finish "cannot create $build"

# Read the bench's build and runs from design.json, and the macro models from
# the sign-off configuration, one item a line.
python3 - design.json signoff/barinas_ltm.toml "$build" <<'EOF' || finish "cannot read design.json or the sign-off configuration"
import json
import sys
import tomllib

design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
bench = design["bench"]
models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
files = models + design["files"] + bench["files"]
include = design.get("inc") or []
include += bench.get("inc") or []
defines = (design.get("defines") or []) + (bench.get("defines") or [])
out = sys.argv[3]
open(f"{out}/files.txt", "w").write("\n".join(files) + "\n")
open(f"{out}/options.txt", "w").write("\n".join(
    [f"-I{path}" for path in include] + [f"+define+{name}" for name in defines]) + "\n")
open(f"{out}/plusargs.txt", "w").write("\n".join(bench["plusargs"]) + "\n")
open(f"{out}/settings.txt", "w").write(
    f"{bench['top']}\n{bench.get('timescale') or '1ns/1ps'}\n{design['clocks'][0]['period_ns']:g}\n")
EOF
mapfile -t files < "$build/files.txt"
mapfile -t options < <(grep -v '^$' "$build/options.txt")
mapfile -t runs < "$build/plusargs.txt"
{ read -r top; read -r timescale; read -r period; } < "$build/settings.txt"
for file in "${files[@]}" "$monitor"; do
  [ -f "$file" ] || finish "$file not found"
done

# Apply the bad case to a copy of the monitor
if [ "$mode" = bad ]; then
  [ -f "$bad_case" ] || finish "$bad_case not found"
  sed -n '2p' "$bad_case" | sed 's/^# /survivor-monitors: bad case: /'
  sed -f "$bad_case" "$monitor" > "$build/ltm_survivor_monitor.sv" || finish "$bad_case does not run"
  diff "$monitor" "$build/ltm_survivor_monitor.sv" > "$build/bad.diff"
  [ -s "$build/bad.diff" ] || finish "$bad_case changes nothing in $monitor"
  sed -n 's/^> *\(.*\)/survivor-monitors:   \1/p' "$build/bad.diff"
  monitor=$build/ltm_survivor_monitor.sv
fi

# The kit's clock gate cell has no model in design.json; use the bench's own.
cell_models=(tb/models/ICGx1_ASAP7_75t_L.sv)

# Build as the sign-off bench does, with the monitor bound into the block
progress "building $top with $(verilator --version | cut -d' ' -f1,2) and $monitor"
timeout 900 verilator --binary --timing -Wno-fatal -j "$threads" --timescale "$timescale" \
  --top-module "$top" -Mdir "$build/obj" -o bench "${options[@]}" \
  "${cell_models[@]}" "${files[@]}" "$monitor" > "$build/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  grep -E '^%Error' "$build/build.log" | head -n 20
  finish "the build ended with status $status, see $build/build.log"
fi

# Run every bench run, +period_ns last
progress "running ${#runs[@]} runs, logs in $build"
declare -a lines=()
failures=()
index=0
for args in "${runs[@]}"; do
  index=$((index + 1))
  name=$(sed 's/^+//; s/ *+/,/g' <<< "$args")
  log=$build/run_$index.log
  read -r -a words <<< "$args"
  timeout 300 "$build/obj/bench" "${words[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  line=$(grep -E '^survivors: run ' "$log")
  if [ "$status" -ne 0 ]; then
    failures+=("run $name ended with status $status, see $log")
  elif ! grep -qx 'BENCH PASS' "$log" || grep -qE 'BENCH FAIL|^%Error|Assertion failed' "$log"; then
    failures+=("run $name did not pass the bench, see $log")
  elif [ "$(grep -cE '^survivors: run ' "$log")" -ne 1 ]; then
    failures+=("run $name printed no single survivors line, see $log")
  elif [[ "$line" != "survivors: run $name "* ]]; then
    failures+=("run $name printed the line of another run: $line")
  fi
  grep -E '^survivors: m[0-9]+ ' "$log" | head -n 5
  [ -n "$line" ] && echo "$line"
  lines+=("$line")
done

# Judge each claim and make sure each monitor saw its logic work
verdicts=$(printf '%s\n' "${lines[@]}" | python3 -c '
import sys
zero = ["m8_shift", "m8_max_count", "m30_aux_queue", "m3_early_reads", "m3_data_mismatch",
        "m14_used_before_reload", "m14_stale_reads"]
live = ["m8_pushes", "m30_residual_reads", "m3_solve_reads", "m3_setup_writes", "m3_data_checked",
        "m14_uses", "m14_resets"]
for line in sys.stdin:
    words = line.split()
    if len(words) < 3:
        continue
    name = words[2]
    try:
        counts = dict(zip(words[3::2], (int(word) for word in words[4::2])))
    except ValueError:
        print(f"run {name}: unparsed line")
        continue
    for key in zero + live:
        if key not in counts:
            print(f"run {name}: {key} missing")
    for key in zero:
        if counts.get(key, 0) != 0:
            print(f"run {name}: {key} {counts[key]}, claim does not hold")
    for key in live:
        if key in counts and counts[key] == 0:
            print(f"run {name}: {key} 0, the monitor saw nothing")
')
[ $? -eq 0 ] || failures+=("cannot judge the survivors lines")
while IFS= read -r verdict; do
  [ -n "$verdict" ] && failures+=("$verdict")
done <<< "$verdicts"

seconds=$(( $(date +%s) - start ))
if [ "${#failures[@]}" -eq 0 ]; then
  echo "survivor-monitors: PASS every claim of survivors 3, 8, 14 and 30 holds in ${#runs[@]} of ${#runs[@]} runs in $seconds s"
  exit 0
fi
for failure in "${failures[@]}"; do
  echo "survivor-monitors: FAIL $failure"
done
finish "${#failures[@]} failures in ${#runs[@]} runs in $seconds s"
