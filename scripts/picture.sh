#!/usr/bin/env bash
# Usage: scripts/picture.sh [--frames N] [--netlist NETLIST] [--out DIR] [+plusarg ...]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL picture: $*"
  exit 1
}

frames=5
netlist=
out=
plusargs=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --frames)  frames=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    +*)        plusargs+=("$1"); shift ;;
    *)         fail "unknown option $1" ;;
  esac
done
[[ $frames =~ ^[1-5]$ ]] || fail "--frames takes 1 to 5, not $frames"
if [[ -z $out ]]; then
  out=build/picture/frames$frames
  [[ -n $netlist ]] && out=build/picture/netlist_$(echo "$netlist" | tr -c 'A-Za-z0-9\n' '_')
fi

# TOOLS AND FILES
for tool in python3 verilator bc; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v ${netlist:+"$netlist"}; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out"

# CASES
# A frame counts 2*240*135 = 64,800 centre positions, so the bench must see
# every wrap of the 16-bit index that the frames reach.
min_wraps=$((frames * 64800 / 65536))
start=$(date +%s.%N)
python3 model/gen_cases.py --runs picture --frames "$frames" --cases "$out/cases" --figures \
  >"$out/generate.log" 2>&1 || { cat "$out/generate.log"; fail "case generation failed"; }
generate_seconds=$(echo "$(date +%s.%N) - $start" | bc)
cat "$out/generate.log"

# CELL MODELS
# Verilator leaves the delayed_RESET_B pins of the kit's $recrem checks undriven,
# so no flop would leave reset. The run copy drops the specify blocks and ties
# each delayed pin to its own pin.
# Verilator evaluates the ihp_dff_r table of every flop in its active region, at
# about 140 cycles a second on this netlist, and the tables race on the clock
# buffers unless their outputs are delayed. The run copy therefore replaces that
# table with scripts/picture_dff.v, a nonblocking edge-triggered block, and
# Icarus compares the two on random input changes before the build.
if [[ -n $netlist ]]; then
  command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog and vvp are needed for the table check"
  models=$out/models
  mkdir -p "$models"
  sed -E -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
    -e '/^\s*wire\s+delayed_/ s/delayed_([A-Za-z0-9_]+)/delayed_\1 = \1/g' \
    -e 's/^(\s*)ihp_dff_r \(/\1ihp_dff_r i_dff (/' \
    "$cells/sg13g2_stdcell.v" >"$models/sg13g2_stdcell_tied.v"
  sed -e '/^primitive ihp_dff_r (/,/^endprimitive/{/^endprimitive/r scripts/picture_dff.v' -e 'd}' \
    "$cells/sg13g2_udp.v" >"$models/sg13g2_udp_dff.v"

  specify_blocks=$(grep -cE '^\s*specify\b' "$cells/sg13g2_stdcell.v")
  left=$(grep -cE '^\s*(specify|endspecify)\b|\$(setuphold|recrem)' "$models/sg13g2_stdcell_tied.v")
  tied=$(grep -E '^\s*wire\s+delayed_' "$models/sg13g2_stdcell_tied.v" | grep -oE 'delayed_\w+ = \w+' | wc -l)
  named=$(grep -cE '^\s*ihp_dff_r i_dff \(' "$models/sg13g2_stdcell_tied.v")
  tables=$(grep -c '^primitive ihp_dff_r ' "$models/sg13g2_udp_dff.v")
  blocks=$(grep -c '^module ihp_dff_r ' "$models/sg13g2_udp_dff.v")
  echo "cell models: $specify_blocks specify blocks removed, $tied delayed pins tied, $named flop cells on the replaced table"
  [[ $specify_blocks -eq 84 && $left -eq 0 ]] || fail "expected 84 specify blocks removed, $left lines of them left"
  [[ $tied -eq 57 ]] || fail "expected 57 delayed pins tied, found $tied"
  [[ $named -eq 8 ]] || fail "expected 8 cells on ihp_dff_r, found $named"
  [[ $tables -eq 0 && $blocks -eq 1 ]] || fail "ihp_dff_r table not replaced ($tables tables, $blocks blocks)"

  sed 's/^module ihp_dff_r /module ihp_dff_r_block /' scripts/picture_dff.v >"$models/dff_block.v"
  iverilog -g2012 -o "$models/dff_check" scripts/picture_dff_tb.sv "$cells/sg13g2_udp.v" "$models/dff_block.v" \
    >"$models/dff_check.log" 2>&1 || fail "table check did not compile, see $models/dff_check.log"
  vvp -n "$models/dff_check" +steps=20000 >>"$models/dff_check.log" 2>&1
  grep '^dff table check' "$models/dff_check.log" || fail "table check ended early, see $models/dff_check.log"
  grep -q '^dff table check: 20000 steps, [1-9][0-9]* rising clock edges, [1-9][0-9]* resets, 0 mismatches' \
    "$models/dff_check.log" || fail "the edge-triggered block differs from the kit's table, see $models/dff_check.log"

  # The netlist takes its package from the sources that make names, so a grade
  # runs with its own patched copy.
  package=rtl/occ_pkg.sv
  for file in ${RTL_FILES:-}; do
    [[ $file == */occ_pkg.sv ]] && package=$file
  done
  [[ -f $package ]] || fail "missing $package"
  echo "package: $package"
  export RTL_FILES="$package $netlist"
  export CELL_MODELS="$models/sg13g2_udp_dff.v $models/sg13g2_stdcell_tied.v"
  export BENCH_JOBS=${BENCH_JOBS:-2}

  # The twelve runs of design.json first, as a check of the set-up.
  start=$(date +%s.%N)
  BENCH_OUT=$out/bench tb/run.sh all | tee "$out/runs.txt"
  [[ ${PIPESTATUS[0]} -eq 0 ]] || fail "the bench did not build, see $out/bench/logs/build.log"
  all_seconds=$(echo "$(date +%s.%N) - $start" | bc)
  runs_seconds=$(awk '{ sum += $(NF - 2) } END { print sum + 0 }' "$out/runs.txt")
  build_seconds=$(echo "$all_seconds - $runs_seconds" | bc)
  passed=$(grep -c ' BENCH PASS ' "$out/runs.txt")
  echo "twelve runs on the netlist: $passed of 12 BENCH PASS"
  [[ $passed -eq 12 ]] || fail "$((12 - passed)) of the twelve runs failed on $netlist"
fi

# BENCH
start=$(date +%s.%N)
BENCH_OUT=$out/bench tb/run.sh picture "+cases=$out/cases" "+min_wraps=$min_wraps" "${plusargs[@]}" |
  tee "$out/run.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "the bench did not build, see $out/bench/logs/build.log"
bench_seconds=$(echo "$(date +%s.%N) - $start" | bc)
log=$(awk '{ print $NF }' "$out/run.txt")
simulate_seconds=$(awk '{ print $(NF - 2) }' "$out/run.txt")
[[ -f $log ]] || fail "no bench log"
grep -E '^(requests|results|flags|underrun zone must not|centre index wraps|FIGURE)' "$log"
if [[ -n $netlist ]]; then
  printf 'times: generation %.1f s, bench build %.1f s, twelve runs %.1f s, simulation %.1f s\n' \
    "$generate_seconds" "$build_seconds" "$runs_seconds" "$simulate_seconds"
else
  printf 'times: generation %.1f s, bench build %.1f s, simulation %.1f s\n' "$generate_seconds" \
    "$(echo "$bench_seconds - $simulate_seconds" | bc)" "$simulate_seconds"
fi
[[ $(sed -n '/^- .*Verilog \$finish/q;p' "$log" | tail -1) == "BENCH PASS" ]] ||
  fail "the bench did not end with BENCH PASS, see $log"
echo "PASS picture: $frames frame(s) on ${netlist:-the RTL}"
