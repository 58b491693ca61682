#!/usr/bin/env bash
# Stream the final layout to GDS

set -euo pipefail
build=$1
platform=$FLOW_HOME/platforms/asap7

# Write a layer technology whose LEF paths resolve from the build folder, where the DEF lies.
mkdir -p "$build/klayout"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$build/klayout/tech.lef"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout/asap7.lyt" \
  --lef-files "$build/klayout/tech.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeram_256x64.lef" \
  --reference-dir "$build"

# Merge the cells' layouts; the SRAM model has no layout, only its abstract.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=barinas_ltm \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout/asap7.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"
