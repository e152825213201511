#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
failed=0
count=0

for case in tests/cases/spef_coupling_*/; do
  case=${case%/}
  name=$(basename "$case")
  count=$((count + 1))
  if [[ ! -f $case/before.spef || ! -f $case/after.spef || ! -s $case/expect.txt ]]; then
    echo "FAIL $name: before.spef, after.spef or expect.txt is missing"
    failed=1
    continue
  fi
  output=$(python3 scripts/spef_coupling.py --net clk_core_regs "$case/before.spef" "$case/after.spef" 2>&1)
  status=$?
  expected_status=0
  grep -q '^^FAIL' "$case/expect.txt" && expected_status=1
  verdict=ok
  if [[ $status -ne $expected_status ]]; then
    verdict="exited $status, expected $expected_status"
  fi
  while read -r pattern; do
    [[ -z $pattern ]] && continue
    grep -qE -- "$pattern" <<<"$output" || verdict="no line matches '$pattern'"
  done <"$case/expect.txt"
  if [[ $verdict == ok ]]; then
    echo "PASS $name: exited $status"
  else
    echo "FAIL $name: $verdict"
    tail -n 5 <<<"$output"
    failed=1
  fi
done

[[ $count -gt 0 ]] || { echo "FAIL spef coupling cases: none found"; exit 1; }
exit $failed
