#!/bin/bash
# Streams build/itp/final.def with the cell and macro GDS through KLayout and the kit's layer table.
set -euo pipefail
build=$1
platform=$PLATFORM_DIR
tech=$TECH_DIR

# the layer table's LEF paths count from the DEF's folder
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files $(tclsh <<< "source $tech/tech.tcl; puts [concat \$::tech(tech_lef) \$::tech(stdcell_lefs) \$::tech(macro_lefs)]") \
  --reference-dir "$build"

gds_files=$(tclsh <<< "source $tech/tech.tcl; puts \$::tech(gds)")
GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=itp \
  -rd in_def="$build/final.def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
