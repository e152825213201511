#!/usr/bin/env bash
# Usage: tests/cases/xcheck/run.sh NETLIST
# The fault below is written into a copy of NETLIST by scripts/xcheck.sh, which
# must then fail with the line given.
set -uo pipefail
cd "$(dirname "$0")/../../.."
netlist=${1:?usage: tests/cases/xcheck/run.sh NETLIST}

# FAULT
# Bank 0's valid bit keeps its own value while ingest is idle, so without a reset
# it stays X and ingest_ready follows it from the first edge that reads it.
expected="FAIL xcheck: ingest_ready X or Z"
output=$(scripts/xcheck.sh --no-reset "u_ingest/bank_valid[0]" "$netlist" 2>&1)
status=$?
if [[ $status -ne 0 ]] && grep -qF "$expected" <<<"$output"; then
  echo "PASS xcheck --no-reset u_ingest/bank_valid[0] fails: $(grep -F "$expected" <<<"$output")"
else
  echo "FAIL xcheck --no-reset u_ingest/bank_valid[0] exited $status without '$expected'"
  tail -5 <<<"$output"
  exit 1
fi
