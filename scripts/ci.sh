#!/usr/bin/env bash
# Runs every CI step, counts passes and failures, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 25 "$log_dir/$name.log"
}

# MODEL AND CASES
step model_selftest python3 model/test_model.py
step cases_current python3 model/gen_cases.py --check

# FUNCTION
step signoff_function signoff run signoff/occ.toml --only lock,design,bench,mutants -j 8 --out build/ci/signoff_function
step coverage make coverage

# FULL PICTURE ON THE RTL
# Five 1080p frames, about two minutes with the bench's build.
step picture make picture

# FLOW THROUGH PLACEMENT, FLOW CHECKS AND EARLY SIGN-OFF
# A failed flow check counts as a listed miss only when its name stands in
# signoff/pending under floorplan_*; any other failure fails the step.
flow_with_listed_misses() {
  make -k ci-flow >build/ci/flow_make.log 2>&1
  local rc=$?
  cat build/ci/flow_make.log
  [ $rc -eq 0 ] && return 0
  local unlisted=0
  while read -r check; do
    if grep -q "^floorplan_$check " signoff/pending; then
      echo "LISTED MISS $check (signoff/pending)"
    else
      echo "UNLISTED FAILURE $check"
      unlisted=1
    fi
  done < <(grep -oE '^FAIL [a-z_ ]+:' build/ci/flow_make.log | sed -E 's/^FAIL ([a-z_ ]+):/\1/; s/ /_/g')
  grep -qE '^make(\[[0-9]+\])?: \*\*\* \[Makefile:[0-9]+: (synth|floorplan|global_place|place|check-flow|check-cases|early)\]' build/ci/flow_make.log && unlisted=1
  return $unlisted
}
step flow flow_with_listed_misses

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
