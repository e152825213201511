#!/usr/bin/env bash
set -euo pipefail

work=$BUILD_DIR/orfs
rm -rf "$work"
export TMPDIR=/tmp
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" \
  NUM_CORES="$NUM_CORES" REACH="$REACH" RTL_FILES="$RTL_FILES" synth

results=$work/results/ihp-sg13g2/occ/base
mkdir -p "$BUILD_DIR/synth"
cp "$results/1_2_yosys.v" "$BUILD_DIR/synth/occ.synth.v"
cp "$work/reports/ihp-sg13g2/occ/base/synth_stat.txt" "$BUILD_DIR/synth/occ.synth_stat.txt"
grep -A1 "Chip area for top module" "$BUILD_DIR/synth/occ.synth_stat.txt"
