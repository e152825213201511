#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
failed=0
count=0

for case in tests/cases/listed_misses_*/; do
  case=${case%/}
  name=$(basename "$case")
  count=$((count + 1))
  if [[ ! -f $case/make.log || ! -s $case/status || ! -f $case/pending || ! -s $case/expect.txt ]]; then
    echo "FAIL $name: make.log, status, pending or expect.txt is missing"
    failed=1
    continue
  fi
  output=$(python3 scripts/listed_misses.py "$case/make.log" "$(cat "$case/status")" --pending "$case/pending" 2>&1)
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
    echo "PASS $name: $(tail -n 1 <<<"$output")"
  else
    echo "FAIL $name: $verdict"
    tail -n 5 <<<"$output"
    failed=1
  fi
done

[[ $count -gt 0 ]] || { echo "FAIL listed misses cases: none found"; exit 1; }
exit $failed
