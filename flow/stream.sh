#!/usr/bin/env bash
set -euo pipefail

final=$BUILD_DIR/final
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x48_c2_bm_bist

# TECHNOLOGY FILE
# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is generated next to the DEF.
cp "$platform/lef/sg13g2_tech.lef" "$final/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$final/klayout.lyt" \
  --lef-files "$final/klayout_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$kit/sg13g2_sram/lef/$sram.lef" \
  --reference-dir "$final" \
  --map-files "$platform/sg13g2.map"

# STREAM
# The SRAM's GDS holds these bit-kit cells empty, so the merge would count them
# as missing; the flow's platform allows the same names.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz \
  -rd design_name=occ \
  -rd in_def="$final/occ.def" \
  -rd in_files="$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram.gds" \
  -rd seal_file="" \
  -rd out_file="$final/occ.gds" \
  -rd tech_file="$final/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
