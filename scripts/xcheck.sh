#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [--no-reset NAME] NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

fault=()
name=clean
while [[ $# -gt 1 ]]; do
  case $1 in
    --no-reset) fault+=(--no-reset "$2"); name=no_reset; shift 2 ;;
    *)          fail "unknown option $1" ;;
  esac
done
[[ $# -eq 1 ]] || fail "usage: scripts/xcheck.sh [--no-reset NAME] NETLIST"
netlist=$1
source=$1
start=$(date +%s)

# TOOLS AND FILES
for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
models=("$cells/verilog/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$netlist" "$liberty" "$sram_liberty" "$cells/verilog/sg13g2_stdcell.v" "${models[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
work=${BUILD_DIR:-build/occ}/xcheck/$name
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# The kit's flops change Q in the same time step as their clock edge. A flop whose
# clock comes a delta later, through a clock buffer or gate, could then take its
# neighbour's new value, so the run copy gives every flop and latch output 0.1 ns.
flop_outputs=$(grep -cE '^\s*buf \((Q|Q_N), int_fwire_IQN?\);' "$cells/verilog/sg13g2_stdcell.v")
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$cells/verilog/sg13g2_stdcell.v" >"$work/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #(0.1)' "$work/sg13g2_stdcell_delayed.v")
[[ $flop_outputs -gt 0 && $delayed -eq $flop_outputs ]] || fail "Q delay not applied to the cell models"

# FAULT
if [[ ${#fault[@]} -gt 0 ]]; then
  python3 scripts/scan_netlist.py "$netlist" --liberty "$liberty" --liberty "$sram_liberty" \
    "${fault[@]}" --write "$work/netlist.v" || fail "the fault could not be applied"
  netlist=$work/netlist.v
fi

# SPARE FLOPS
python3 scripts/scan_netlist.py "$netlist" --liberty "$liberty" --liberty "$sram_liberty" \
  --spares "$work/spares.txt" >"$work/spares.log" || fail "spare cells not listed, see $work/spares.log"
grep '^spare cells' "$work/spares.log"
awk '$3 ~ /^sg13g2_sdf/ && $4 == "q_open" { flops[++count] = $1 }
  END {
    printf "  localparam int SPARE_FLOPS = %d;\n", count
    if (count == 0) exit
    print "  always @(posedge clk_core) begin"
    for (i = 1; i <= count; i++)
      printf "    spare_checked++;\n    spare_bad += dut.%s.Q !== 1'"'"'b0;\n", flops[i]
    print "  end"
  }' "$work/spares.txt" >"$work/xcheck_spares.svh"

# SIMULATION
if ! iverilog -g2012 -I "$work" -o "$work/sim" scripts/xcheck_tb.sv "$netlist" \
    "$work/sg13g2_stdcell_delayed.v" "${models[@]}" >"$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
  fail "compile failed, see $work/compile.log"
fi
timeout 300 vvp -n "$work/sim" >"$work/sim.log" 2>&1
sim_status=$?
[[ $sim_status -eq 124 ]] && fail "simulation timed out after 300 s"
grep -q '^xcheck done' "$work/sim.log" || fail "simulation ended early (status $sim_status), see $work/sim.log"

# VERDICT
grep -E '^(first X|output|ingest_ready |res_valid |res_data |fab_out |last values|ingest_ready high|spare flops|xcheck done)' "$work/sim.log"
rows=$(awk '$2 ~ /^clk_/ && $3 > 0' "$work/sim.log" | wc -l)
unknown=$(awk '$2 ~ /^clk_/ && $3 > 0 && $4 != 0 { print "FAIL xcheck: " $1 " X or Z at " $4 " of " $3 " sampled edges" }' "$work/sim.log")
echo "$(( $(date +%s) - start )) s in all"
[[ $rows -eq 4 ]] || fail "expected 4 checked outputs, found $rows, see $work/sim.log"
spares=$(sed -n 's/^spare flops held at 0: \([0-9]*\) flops, \([0-9]*\) samples, \([0-9]*\) not 0$/\1 \2 \3/p' "$work/sim.log")
[[ -n $spares ]] || fail "no spare flop result in $work/sim.log"
read -r spare_flops spare_samples spare_bad <<<"$spares"
[[ $spare_flops -eq $(awk '$3 ~ /^sg13g2_sdf/ && $4 == "q_open"' "$work/spares.txt" | wc -l) ]] ||
  fail "the testbench checked $spare_flops spare flops, the netlist lists others"
[[ $spare_flops -eq 0 || $spare_samples -gt 0 ]] || fail "no samples of the spare flops"
if [[ $spare_bad -ne 0 ]]; then
  unknown+="${unknown:+$'\n'}FAIL xcheck: spare flops not held at 0 at $spare_bad of $spare_samples samples"
fi
if [[ -n $unknown ]]; then
  echo "$unknown"
  exit 1
fi
echo "PASS xcheck: ingest_ready, res_valid, res_data and fab_out known at every sampled edge," \
  "$spare_flops spare flops held at 0, on $source"
