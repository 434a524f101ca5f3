#!/bin/bash
set -euo pipefail

design=$1
build=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
objects=$build/objects
mkdir -p "$objects"

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
for lef in ${MACRO_LEFS:-}; do
  lefs+=("$lef")
done
gds+=("$@")
for file in "${lefs[@]}" "${gds[@]}" "$build/6_final.def"; do
  if [ ! -f "$file" ]; then
    echo "stream_gds: missing $file" >&2
    exit 1
  fi
done

# TECHNOLOGY
# The LEF paths in the technology file count from the DEF's folder, or the
# GDS loses its vias with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$objects/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# MERGE
# The SRAM macros have no layout in the platform, so their cells stay
# empty in the GDS.
rm -f "$build/6_final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$build/6_final.def" \
  -rd in_files="${gds[*]}" -rd seal_file= -rd layer_map= -rd out_file="$build/6_final.gds" \
  -rd tech_file="$objects/klayout.lyt" -rm "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"
