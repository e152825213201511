#!/bin/sh
# Usage: tb/run.sh NAME [+plusarg ...]   or   tb/run.sh all
# RTL_FILES replaces the sources of design.json, CELL_MODELS the kit's cell models.
set -eu
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out/logs"

# SOURCES
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
if grep -q sg13g2_slgcp_1 $rtl; then
  models="$models ${CELL_MODELS:-$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v}"
fi

# BUILD
bin=$out/obj/Vocc_tb
sources="$rtl tb/occ_tb.sv $models"
if [ ! -x "$bin" ] || [ "$sources" != "$(cat "$out/obj/sources" 2>/dev/null)" ] ||
   [ -n "$(find $sources tb/run.sh -newer "$bin")" ]; then
  rm -rf "$out/obj"
  verilator --binary --timing -j ${BENCH_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style \
    --top-module occ_tb -Mdir "$out/obj" +define+FUNCTIONAL $sources > "$out/logs/build.log" 2>&1 || {
      tail -40 "$out/logs/build.log"
      echo "build failed, see $out/logs/build.log"
      exit 1
    }
  echo "$sources" > "$out/obj/sources"
fi

# RUNS
run() {
  log=$out/logs/$(echo "$*" | tr -d '+' | tr ' =/' '_..').log
  start=$(date +%s.%N)
  "$bin" "$@" +period_ns=7.518 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-40s %-11s %6.2f s  %s\n' "$*" "$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | tail -1)" "$seconds" "$log"
}

if [ "$1" = all ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' |
    while read -r args; do run $args; done
else
  name=$1
  shift
  run "+test=$name" "$@"
fi
