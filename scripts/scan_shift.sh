#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [--break CHAIN | --cut CHAIN | --bypass CHAIN | --use-spare] NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

fault=()
name=clean
while [[ $# -gt 1 ]]; do
  case $1 in
    --break)     fault=(--break-chain "$2"); name=break$2; shift 2 ;;
    --cut)       fault=(--cut-chain "$2"); name=cut$2; shift 2 ;;
    --bypass)    fault=(--bypass-chain "$2"); name=bypass$2; shift 2 ;;
    --use-spare) fault=(--use-spare); name=use_spare; shift ;;
    *)           fail "unknown option $1" ;;
  esac
done
[[ $# -eq 1 ]] || fail "usage: scripts/scan_shift.sh [--break CHAIN | --cut CHAIN | --bypass CHAIN | --use-spare] NETLIST"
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
work=${BUILD_DIR:-build/occ}/scan_shift/$name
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

# TRACE
python3 scripts/scan_netlist.py "$netlist" --liberty "$liberty" --liberty "$sram_liberty" \
  --report "$work/chains.txt" --members "$work/members.txt" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[[ -s $work/chains.txt ]] || fail "no chain table from the trace, see $work/trace.log"

# SIMULATION
if ! iverilog -g2012 -o "$work/sim" scripts/scan_shift_tb.sv "$netlist" \
    "$work/sg13g2_stdcell_delayed.v" "${models[@]}" >"$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
  fail "compile failed, see $work/compile.log"
fi
plusargs=$(awk '{ printf "+length%d=%d +invert%d=%d ", $1, ($4 == "complete" ? $2 : 0), $1, $3 }' "$work/chains.txt")
timeout 600 vvp -n "$work/sim" $plusargs >"$work/sim.log" 2>&1
sim_status=$?
[[ $sim_status -eq 124 ]] && fail "simulation timed out after 600 s"
grep -q '^shift done' "$work/sim.log" || fail "simulation ended early (status $sim_status), see $work/sim.log"

# VERDICT
echo
printf '%-6s %7s %9s %11s %s\n' chain length compared mismatches "first bad bit"
awk '/^chain [0-9]+ length/ { printf "%-6s %7s %9s %11s %s\n", $2, $4, $6, $8, ($10 < 0 ? "-" : $10) }' "$work/sim.log"
chains=$(grep -c '^chain [0-9]* length' "$work/sim.log")
bad=$(awk '/^chain [0-9]+ length/ && ($4 == 0 || $6 == 0 || $8 != 0) { print $2 }' "$work/sim.log")
echo "$(grep '^shift done' "$work/sim.log"), $(( $(date +%s) - start )) s in all"

status=0
if [[ $trace_status -ne 0 ]]; then
  echo "FAIL scan_shift: the trace found problems, see $work/trace.log"
  status=1
fi
if [[ $chains -ne 9 ]]; then
  echo "FAIL scan_shift: $chains chain results in $work/sim.log, expected 9"
  status=1
fi
for chain in $bad; do
  echo "FAIL scan_shift: chain $chain did not shift cleanly"
  status=1
done
[[ $status -eq 0 ]] && echo "PASS scan_shift: 9 chains shift from scan_in to scan_out on $source"
exit $status
