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
# Verilator ignores specify blocks, so the kit's delayed_* pins of $setuphold and
# $recrem would stay undriven and no flop would leave reset. The run copy drops
# the specify blocks and ties each delayed pin to its own pin. Flop and latch
# outputs get 0.1 ns, so that a flop whose clock comes a delta later through a
# buffer or gate still takes its neighbour's old value.
if [[ -n $netlist ]]; then
  models=$out/models
  mkdir -p "$models"
  sed -E -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
    -e '/^\s*wire\s+delayed_/ s/delayed_([A-Za-z0-9_]+)/delayed_\1 = \1/g' \
    -e 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
    "$cells/sg13g2_stdcell.v" >"$models/sg13g2_stdcell_tied.v"
  specify_blocks=$(grep -cE '^\s*specify\b' "$cells/sg13g2_stdcell.v")
  left_blocks=$(grep -cE '^\s*(specify|endspecify)\b|\$(setuphold|recrem)' "$models/sg13g2_stdcell_tied.v")
  tied=$(grep -E '^\s*wire\s+delayed_' "$models/sg13g2_stdcell_tied.v" | grep -oE 'delayed_[A-Za-z0-9_]+ = [A-Za-z0-9_]+' | wc -l)
  delayed=$(grep -c 'buf #(0.1)' "$models/sg13g2_stdcell_tied.v")
  echo "cell models: $specify_blocks specify blocks removed, $tied delayed pins tied in 16 cells, $delayed flop and latch outputs delayed"
  [[ $specify_blocks -eq 84 && $left_blocks -eq 0 ]] || fail "expected 84 specify blocks removed, $left_blocks lines left"
  [[ $tied -eq 57 ]] || fail "expected 57 delayed pins tied, found $tied"
  [[ $delayed -eq 21 ]] || fail "expected 21 flop and latch outputs delayed, found $delayed"
  export RTL_FILES="rtl/occ_pkg.sv $netlist"
  export CELL_MODELS="$cells/sg13g2_udp.v $models/sg13g2_stdcell_tied.v"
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
printf 'times: generation %.1f s, bench build %.1f s, simulation %.1f s\n' "$generate_seconds" \
  "$(echo "$bench_seconds - $simulate_seconds" | bc)" "$simulate_seconds"
[[ $(sed -n '/^- .*Verilog \$finish/q;p' "$log" | tail -1) == "BENCH PASS" ]] ||
  fail "the bench did not end with BENCH PASS, see $log"
echo "PASS picture: $frames frame(s) on ${netlist:-the RTL}"
