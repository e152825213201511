#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
failed=0
count=0

# An expect.txt whose first line is ^FAIL wants exit status 1, and every other
# line is a pattern that some output line must match.
for case in tests/cases/spef_pieces_*/; do
  case=${case%/}
  name=$(basename "$case")
  count=$((count + 1))
  if [[ ! -f $case/occ.spef || ! -s $case/expect.txt ]]; then
    echo "FAIL $name: occ.spef or expect.txt is missing"
    failed=1
    continue
  fi
  output=$(python3 eco/spef_pieces.py "$case/occ.spef" 2>&1)
  status=$?
  expected_status=0
  [[ $(head -n 1 "$case/expect.txt") == '^FAIL' ]] && expected_status=1
  verdict=ok
  if [[ $status -ne $expected_status ]]; then
    verdict="exited $status, expected $expected_status"
  fi
  while read -r pattern; do
    [[ -z $pattern || $pattern == '^FAIL' ]] && continue
    grep -qE -- "$pattern" <<<"$output" || verdict="no line matches '$pattern'"
  done <"$case/expect.txt"
  if [[ $verdict == ok ]]; then
    echo "PASS $name: exited $status, $(tail -n 1 <<<"$output")"
  else
    echo "FAIL $name: $verdict"
    tail -n 5 <<<"$output"
    failed=1
  fi
done

[[ $count -gt 0 ]] || { echo "FAIL spef pieces cases: none found"; exit 1; }
exit $failed
