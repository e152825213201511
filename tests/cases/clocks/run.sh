#!/usr/bin/env bash
# Usage: tests/cases/clocks/run.sh [DATABASE]
# The clock target check must fail on a database in which one flop is clocked
# through twenty extra buffers.
set -uo pipefail
cd "$(dirname "$0")/../../.."

database=${1:-build/occ/cts.odb}
work=${BUILD_DIR:-build/occ}/cases
mkdir -p "$work"
[[ -f $database ]] || { echo "FAIL clock case: missing $database"; exit 1; }

CASE_IN=$database CASE_OUT=$work/late_flop.odb openroad -no_init -exit tests/cases/clocks/late_flop.tcl \
  > "$work/late_flop.build.log" 2>&1 || { echo "FAIL clock case: the bad input could not be built"; exit 1; }
CHECK_DB=$work/late_flop.odb openroad -no_init -exit scripts/check_clocks.tcl > "$work/late_flop.check.log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "^FAIL clock targets" "$work/late_flop.check.log" &&
   grep -q "insertion delay .* exceeds" "$work/late_flop.check.log"; then
  echo "PASS late_flop.tcl fails the clock targets on insertion delay"
  grep -E "^CLOCK clk_core slow" "$work/late_flop.check.log"
  exit 0
fi
echo "FAIL late_flop.tcl did not fail the clock targets on insertion delay, see $work/late_flop.check.log"
exit 1
