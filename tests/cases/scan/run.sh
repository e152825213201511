#!/usr/bin/env bash
# Usage: tests/cases/scan/run.sh NETLIST
# Each fault below is written into a copy of NETLIST by scripts/scan_shift.sh,
# which must then fail with the line given.
set -uo pipefail
cd "$(dirname "$0")/../../.."
netlist=${1:?usage: tests/cases/scan/run.sh NETLIST}
failed=0

expect_failure() {
  local expected=$1
  shift
  local output status
  output=$(scripts/scan_shift.sh "$@" "$netlist" 2>&1)
  status=$?
  if [[ $status -ne 0 ]] && grep -qF "$expected" <<<"$output"; then
    echo "PASS scan_shift $* fails: $expected"
  else
    echo "FAIL scan_shift $* exited $status without '$expected'"
    tail -5 <<<"$output"
    failed=1
  fi
}

# FAULTS
# A middle flop of chain 3 loses its scan enable, so only the simulation sees it.
expect_failure "FAIL scan_shift: chain 3 did not shift cleanly" --break 3
# A middle flop of chain 8 loses its scan input, which the trace stops at.
expect_failure "FAIL trace: chain 8 dead end after 68 flops" --cut 8

exit $failed
