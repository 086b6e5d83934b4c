#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# gds.sh : stream a level's final DEF to GDS with KLayout
# -----------------------------------------------------------------------------
#
# flow/gds.sh BUILD_DIR DESIGN_NAME "LEF FILES" "GDS FILES"

set -euo pipefail

build="$1"
design="$2"
lefs="$3"
gds_files="$4"
platform="$PLATFORM_DIR"
flow_home="$FLOW_HOME"

# The technology file names its LEFs with absolute paths, so the DEF may be
# streamed from any folder without losing its vias.
python3 "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" $lefs \
  --reference-dir "$build"

# The fakeram macros ship no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$flow_home/util/def2stream.py"
