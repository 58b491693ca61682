#!/usr/bin/env bash
# Watch-only monitors on the bench

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 survivor-monitors|select-copies [--bad]" >&2
  exit 2
}

check=${1:-}
mode=normal
case "${2:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) usage ;;
esac

# Settings of each check: the monitor, the file its bad case damages, the
# tag of the monitor's lines, and the counts that must be zero and non-zero
case "$check" in
  survivor-monitors)
    monitor=tests/survivors/ltm_survivor_monitor.sv
    bad_case=tests/cases/survivor_monitors_bad.sed
    bad_target=$monitor
    tag=survivors
    zero="m8_shift m8_max_count m30_aux_queue m3_early_reads m3_data_mismatch
          m14_used_before_reload m14_stale_reads"
    live="m8_pushes m30_residual_reads m3_solve_reads m3_setup_writes m3_data_checked
          m14_uses m14_resets"
    claim="every claim of survivors 3, 8, 14 and 30 holds"
    ;;
  select-copies)
    monitor=tests/select_copies/ltm_select_copy_monitor.sv
    bad_case=tests/cases/select_copies_bad.sed
    bad_target=rtl/ltm_sequencer.sv
    tag=copies
    zero="half_rhs_0 half_aux_0 half_weight_0 half_rhs_1 half_aux_1 half_weight_1
          port_idle_0 port_idle_1 port_idle_2 port_idle_3 port_idle_4 port_idle_5 port_idle_6 port_idle_7"
    live="half_gclk_checks half_clk_checks half_set idle_gclk_checks idle_clk_checks idle_clear resets"
    claim="every half and idle select copy equals its original in every checked cycle"
    ;;
  *) usage ;;
esac

build=${BUILD_DIR:-build/${check//-/_}}/$mode
helpers=tests/monitors/ltm_monitor_pkg.sv
threads=${THREADS:-3}
start=$(date +%s)

progress() {
  echo "$check: [$(( $(date +%s) - start )) s] $*"
}

finish() {
  echo "$check: FAIL $*"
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
for file in "${files[@]}" "$helpers" "$monitor"; do
  [ -f "$file" ] || finish "$file not found"
done

# Apply the bad case to a copy of the monitor or of the RTL
if [ "$mode" = bad ]; then
  [ -f "$bad_case" ] || finish "$bad_case not found"
  sed -n '2p' "$bad_case" | sed "s/^# /$check: bad case: /"
  copy=$build/$(basename "$bad_target")
  sed -f "$bad_case" "$bad_target" > "$copy" || finish "$bad_case does not run"
  diff "$bad_target" "$copy" > "$build/bad.diff"
  [ -s "$build/bad.diff" ] || finish "$bad_case changes nothing in $bad_target"
  sed -n "s/^> *\(.*\)/$check:   \1/p" "$build/bad.diff"
  replaced=0
  if [ "$bad_target" = "$monitor" ]; then
    monitor=$copy
    replaced=1
  fi
  for position in "${!files[@]}"; do
    if [ "${files[$position]}" = "$bad_target" ]; then
      files[position]=$copy
      replaced=1
    fi
  done
  [ "$replaced" -eq 1 ] || finish "$bad_target is neither the monitor nor a bench file"
fi

# The kit's clock gate cell has no model in design.json; use the bench's own.
cell_models=(tb/models/ICGx1_ASAP7_75t_L.sv)

# Build as the sign-off bench does, with the monitor bound into the block
progress "building $top with $(verilator --version | cut -d' ' -f1,2) and $monitor"
timeout 900 verilator --binary --timing -Wno-fatal -j "$threads" --timescale "$timescale" \
  --top-module "$top" -Mdir "$build/obj" -o bench "${options[@]}" \
  "${cell_models[@]}" "${files[@]}" "$helpers" "$monitor" > "$build/build.log" 2>&1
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
  line=$(grep -E "^$tag: run " "$log")
  if [ "$status" -ne 0 ]; then
    failures+=("run $name ended with status $status, see $log")
  elif ! grep -qx 'BENCH PASS' "$log" || grep -qE 'BENCH FAIL|^%Error|Assertion failed' "$log"; then
    failures+=("run $name did not pass the bench, see $log")
  elif [ "$(grep -cE "^$tag: run " "$log")" -ne 1 ]; then
    failures+=("run $name printed no single $tag line, see $log")
  elif [[ "$line" != "$tag: run $name "* ]]; then
    failures+=("run $name printed the line of another run: $line")
  fi
  grep -E "^$tag: " "$log" | grep -vE "^$tag: run " | head -n 5
  [ -n "$line" ] && echo "$line"
  lines+=("$line")
done

# Judge each claim and make sure each monitor saw its logic work
verdicts=$(printf '%s\n' "${lines[@]}" | python3 -c '
import sys
zero = sys.argv[1].split()
live = sys.argv[2].split()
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
' "$zero" "$live")
[ $? -eq 0 ] || failures+=("cannot judge the $tag lines")
while IFS= read -r verdict; do
  [ -n "$verdict" ] && failures+=("$verdict")
done <<< "$verdicts"

seconds=$(( $(date +%s) - start ))
if [ "${#failures[@]}" -eq 0 ]; then
  echo "$check: PASS $claim in ${#runs[@]} of ${#runs[@]} runs in $seconds s"
  exit 0
fi
for failure in "${failures[@]}"; do
  echo "$check: FAIL $failure"
done
finish "${#failures[@]} failures in ${#runs[@]} runs in $seconds s"
