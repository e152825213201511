#!/usr/bin/env bash
# Runs every CI step, counts passes and failures, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
# Each step's verdict goes to one file, so that steps run beside the main
# sequence are counted too.
results=$log_dir/steps.txt
: >"$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$results"
  fi
  tail -n 25 "$log_dir/$name.log"
}

# SPEED GRADE 150
# The grade's patched RTL comes first, since the fixed parts' lane builds on it
# too: made in both lanes at once, one copy removed the other's (grade_rtl: occ.sv
# was not written). The grade's other steps run beside the release's, with their
# output printed once they are done: its proofs, its bench and mutants, early
# sign-off on its database after global placement, and last the proofs of
# mutant 25 on the fixed grade's RTL.
rm -f "$log_dir/flow.done" "$log_dir/grade_150_flow.done"
step grade_150_rtl make grade-rtl
grade_steps=(grade_150_prove grade_150_function grade_150_flow grade_150_fix_prove)
grade_lane() {
  step grade_150_prove make grade-prove
  step grade_150_function signoff run signoff/occ_150.toml --only lock,design,bench,mutants -j 4 --out build/ci/signoff_150_function
  step grade_150_flow make grade-early-global
  touch "$log_dir/grade_150_flow.done"
  step grade_150_fix_prove make grade-fix-prove
}
grade_lane >"$log_dir/grade_150.out" 2>&1 &
grade_pid=$!

# FIXED PARTS
# The late word fix of both grades, beside the other lanes: the patched RTL, its
# function sign-off with mutants and coverage, and the late word cases. Early
# sign-off of the fixed configurations waits for the placed databases of the
# release's flow step and the grade's lane, which the fixed layouts start from.
fix_steps=(fix_rtl fix_cases fix_function fix_150_function reload_rtl reload_function reload_150_function fix_early fix_150_early)
fix_lane() {
  step fix_rtl make fix-rtl grade-fix-rtl
  step fix_cases bash -c 'python3 model/late_word_cases.py --check && python3 model/late_word_cases.py --reach 12 --check'
  step fix_function signoff run signoff/occ_fix.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff_fix_function
  step fix_150_function signoff run signoff/occ_150_fix.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff_150_fix_function
  step reload_rtl make reload-rtl grade-reload-rtl
  step reload_function signoff run signoff/occ_reload.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff_reload_function
  step reload_150_function signoff run signoff/occ_150_reload.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff_150_reload_function
  while [ ! -f "$log_dir/flow.done" ] || [ ! -f "$log_dir/grade_150_flow.done" ]; do sleep 5; done
  step fix_early signoff run signoff/occ_fix.toml --early build/occ/placed.odb -j 4 --out build/ci/early_fix
  step fix_150_early signoff run signoff/occ_150_fix.toml --early build/occ_150/global_place.odb -j 4 --out build/ci/early_150_fix
}
fix_lane >"$log_dir/fix.out" 2>&1 &
fix_pid=$!

# MODEL AND CASES
step model_selftest python3 model/test_model.py
step cases_current python3 model/gen_cases.py --check

# SPARE CELLS
# The census, the change-file parser, the coupling report and the reader of
# nets in pieces on their cases, which need no database:
# each bad case must fail with its own message and the good ones must pass.
step spare_census_cases tests/cases/spare_census.sh
step metal_change_cases make metal-change-cases
step spef_coupling_cases tests/cases/spef_coupling.sh
step spef_pieces_cases tests/cases/spef_pieces.sh
step reload_change_cases tests/cases/reload_change.sh

# FUNCTION
step signoff_function signoff run signoff/occ.toml --only lock,design,bench,mutants -j 8 --out build/ci/signoff_function
step coverage make coverage

# FULL PICTURE ON THE RTL
# Five 1080p frames, about two minutes with the bench's build.
step picture make picture

# FLOW THROUGH PLACEMENT, FLOW CHECKS AND EARLY SIGN-OFF
# A failed target of ci-flow counts as a listed miss only when it printed FAIL
# lines, signoff/pending lists each of their names, and the check ran to its own
# summary line with no tool error (scripts/listed_misses.py, with its cases).
# Any other failure fails the step.
step listed_misses_cases tests/cases/listed_misses.sh
# One recipe at a time, for the reader's split of the log at make's error lines
flow_with_listed_misses() {
  make -k -j1 ci-flow >build/ci/flow_make.log 2>&1
  local status=$?
  cat build/ci/flow_make.log
  python3 scripts/listed_misses.py build/ci/flow_make.log "$status"
}
step flow flow_with_listed_misses
touch "$log_dir/flow.done"

wait "$grade_pid"
cat "$log_dir/grade_150.out"
for name in "${grade_steps[@]}"; do
  grep -q "^[A-Z]* $name " "$results" || echo "FAIL $name (no result)" | tee -a "$results"
done

# REVISION PORT BUDGETS
# The ECO revision SDC's request and result delays on each part's synthesized
# netlist, and the check seen failing on its bad case.
port_budgets() {
  local status=0
  make eco-port-budgets || status=1
  make eco-port-budgets-case || status=1
  make grade-eco-port-budgets || status=1
  return $status
}
step port_budgets port_budgets

# KNOWN MISS
# late_word fails on the RTL of both grades by flagging frame 2 positions 0 to
# 4 (doc/verification.rst, Known misses). The step passes while exactly those
# five results are flagged, and fails when the case passes or fails otherwise.
late_word_listed() {
  local status=0 target log
  for target in late-word grade-late-word; do
    if make "$target"; then
      echo "UNLISTED PASS $target: late_word passes, take it off the known misses"
      status=1
      continue
    fi
    log=build/occ/late_word/logs/test.late_word.log
    [ "$target" = grade-late-word ] && log=build/occ_150/late_word/logs/test.late_word.log
    if grep -q "^underrun zone must not flag: [0-9]* results, 5 flagged$" "$log" &&
       [ "$(grep -c '^  request 51[2-6] at cycle .* (frame 2 position [0-4], must not flag)' "$log")" -eq 5 ]; then
      echo "LISTED MISS $target: frame 2 positions 0 to 4 flagged"
    else
      echo "UNLISTED FAILURE $target, see $log"
      status=1
    fi
  done
  return $status
}
step late_word late_word_listed

# RELOAD IN CONTINUOUS TRAFFIC
# frames_no_pause on both grades: the present RTL must flag exactly frame 1
# positions 1 to 8 and the RTL with the reload patch must pass.
step no_pause make reload-no-pause grade-reload-no-pause

wait "$fix_pid"
cat "$log_dir/fix.out"
for name in "${fix_steps[@]}"; do
  grep -q "^[A-Z]* $name " "$results" || echo "FAIL $name (no result)" | tee -a "$results"
done

failures=$(awk '$1 == "FAIL" { print $2 }' "$results" | paste -sd ' ')
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "failed steps: ${failures:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
