#!/usr/bin/env bash
# Usage: tests/cases/spare_census.sh
# Runs the spare census on each dump in tests/cases/spare_census_*, with the
# case's used list when it has one. The verdict and every line in expect.txt
# (regular expressions) must appear, and the exit status must match the verdict.
set -uo pipefail
cd "$(dirname "$0")/../.."
failed=0
count=0

for case in tests/cases/spare_census_*/; do
  case=${case%/}
  name=$(basename "$case")
  count=$((count + 1))
  if [[ ! -f $case/dump.txt || ! -s $case/expect.txt ]]; then
    echo "FAIL $name: dump.txt or expect.txt is missing"
    failed=1
    continue
  fi
  used=()
  [[ -f $case/used.txt ]] && used=(--used "$case/used.txt")
  output=$(python3 scripts/spare_census.py "$case/dump.txt" "${used[@]}" 2>&1)
  status=$?
  expected_status=1
  grep -q '^^PASS' "$case/expect.txt" && expected_status=0
  verdict=ok
  if [[ $status -ne $expected_status ]]; then
    verdict="exited $status, expected $expected_status"
  fi
  while read -r pattern; do
    [[ -z $pattern ]] && continue
    grep -qE -- "$pattern" <<<"$output" || verdict="no line matches '$pattern'"
  done <"$case/expect.txt"
  if [[ $verdict == ok ]]; then
    echo "PASS $name: $(grep -E '^(PASS|FAIL) spare_census' <<<"$output")"
  else
    echo "FAIL $name: $verdict"
    tail -n 5 <<<"$output"
    failed=1
  fi
done

[[ $count -gt 0 ]] || { echo "FAIL spare census cases: none found"; exit 1; }
exit $failed
