#!/usr/bin/env bash
# Each bad input in tests/cases/flow_checks.txt must make its check fail on the
# item named there, while the same check passes on the placed design.
set -uo pipefail

build_dir=${BUILD_DIR:-build/occ}
placed=$build_dir/placed.odb
cases_dir=$build_dir/cases
mkdir -p "$cases_dir"
openroad_cmd=(openroad -no_init -threads "${NUM_CORES:-6}" -exit)
passed=0
failed=0

for check in check_flow check_floorplan; do
  if CHECK_DB=$placed "${openroad_cmd[@]}" scripts/$check.tcl >"$cases_dir/$check.clean.log" 2>&1; then
    echo "PASS $check on $placed"
    passed=$((passed + 1))
  else
    echo "FAIL $check on $placed, see $cases_dir/$check.clean.log"
    failed=$((failed + 1))
  fi
done

while read -r case check item; do
  [[ -z $case || $case == \#* ]] && continue
  name=$(basename "${case%.*}")
  log=$cases_dir/$name.$check.log
  database=$placed
  sdc=constraints/occ.sdc
  if [[ $case == *.sdc ]]; then
    sdc=$case
  else
    database=$cases_dir/$name.odb
    if [[ ! -f $database || $database -ot $case || $database -ot $placed ]]; then
      if ! CASE_IN=$placed CASE_OUT=$database "${openroad_cmd[@]}" "$case" >"$cases_dir/$name.build.log" 2>&1; then
        echo "FAIL $case: the bad input could not be built, see $cases_dir/$name.build.log"
        failed=$((failed + 1))
        continue
      fi
    fi
  fi
  CHECK_DB=$database CHECK_SDC=$sdc "${openroad_cmd[@]}" scripts/$check.tcl >"$log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] && grep -q "^FAIL $item:" "$log"; then
    echo "PASS $case fails $check on '$item'"
    passed=$((passed + 1))
  else
    echo "FAIL $case: $check exited $status without failing '$item', see $log"
    failed=$((failed + 1))
  fi
done <tests/cases/flow_checks.txt

echo "check_cases: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
