#!/usr/bin/env bash
# Usage: tests/cases/spare_checks/run.sh DATABASE NETLIST SYNTH_NETLIST
# Bad inputs of the own checks on a layout with spares. DATABASE and NETLIST are
# its final database and Verilog netlist, SYNTH_NETLIST the netlist the floorplan
# check reads. The database is edited in memory, the netlist in a copy, and every
# check must fail with the text given. Logs go to BUILD_DIR/spare_checks, and
# SPARE_USED names the layout's list of used spares for the census.
set -uo pipefail
cd "$(dirname "$0")/../../.."
database=${1:?usage: tests/cases/spare_checks/run.sh DATABASE NETLIST SYNTH_NETLIST}
netlist=${2:?usage: tests/cases/spare_checks/run.sh DATABASE NETLIST SYNTH_NETLIST}
synth=${3:?usage: tests/cases/spare_checks/run.sh DATABASE NETLIST SYNTH_NETLIST}
work=${BUILD_DIR:-build/occ}/spare_checks
cases=tests/cases/spare_checks
mkdir -p "$work"
openroad_cmd=(openroad -no_init -threads 4 -exit)
failed=0

# Runs one check, which must exit non-zero with every given text in its output.
expect_failure() {
  local name=$1 log=$work/$1.log
  shift
  local texts=()
  while [[ $1 != -- ]]; do
    texts+=("$1")
    shift
  done
  shift
  "$@" >"$log" 2>&1
  local status=$? text
  for text in "${texts[@]}"; do
    if [[ $status -eq 0 ]] || ! grep -qE -- "$text" "$log"; then
      echo "FAIL $name: exited $status without '$text', see $log"
      failed=1
      return
    fi
  done
  echo "PASS $name fails: $(grep -m1 -E -- "${texts[-1]}" "$log" | sed 's/^ *//')"
}

# FUNCTIONAL FLOP OFF ITS CHAIN
expect_failure floorplan_bypass "^FAIL scan chains" "is in no chain" -- \
  env CHECK_DB="$database" CHECK_NETLIST="$synth" CHECK_EDIT=$cases/bypass_flop.tcl "${openroad_cmd[@]}" scripts/check_floorplan.tcl
expect_failure scan_shift_bypass "^FAIL trace: 1 scan flops are on no chain" -- \
  scripts/scan_shift.sh --bypass 2 "$netlist"

# USED SPARE FLOP OFF EVERY CHAIN
expect_failure floorplan_spare_off_chain "^FAIL scan chains" "spare_x[0-9]{2}y[0-9]{2}_sdfrbpq_[0-9]+ is in no chain" -- \
  env CHECK_DB="$database" CHECK_NETLIST="$synth" CHECK_EDIT=$cases/spare_off_chain.tcl "${openroad_cmd[@]}" scripts/check_floorplan.tcl
expect_failure scan_shift_spare_off_chain "off chain: spare_" "^FAIL trace: 1 scan flops are on no chain" -- \
  scripts/scan_shift.sh --use-spare "$netlist"
expect_failure clocks_spare_off_chain "^FAIL clock targets" "spare_x[0-9]{2}y[0-9]{2}_sdfrbpq_[0-9]+/CLK has 0 clocks" -- \
  env CHECK_DB="$database" CHECK_EDIT=$cases/spare_off_chain.tcl "${openroad_cmd[@]}" scripts/check_clocks.tcl
expect_failure census_spare_off_chain "^FAIL spare_census" "is connected but not listed as used: D on" -- \
  env SPARE_DB="$database" SPARE_OUT="$work/census_spare_off_chain" ${SPARE_USED:+SPARE_USED="$SPARE_USED"} \
  CHECK_EDIT=$cases/spare_off_chain.tcl \
  "${openroad_cmd[@]}" scripts/spare_census.tcl

# SPARE FLOP OUT OF RESET
# The reset of one free spare flop is tied high, so its Q stays unknown.
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
python3 scripts/scan_netlist.py "$netlist" --liberty "$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  --liberty "$libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib" \
  --spares "$work/spares.txt" >"$work/spares.log" 2>&1
spare=$(awk '$2 == "free" && $3 ~ /^sg13g2_sdf/ { print $1; exit }' "$work/spares.txt" 2>/dev/null)
if [[ -z $spare ]]; then
  echo "FAIL xcheck_spare_reset: no free spare flop in $netlist, see $work/spares.log"
  failed=1
else
  expect_failure xcheck_spare_reset "^FAIL xcheck: spare flops not held at 0" -- \
    scripts/xcheck.sh --no-reset "$spare" "$netlist"
fi

exit $failed
