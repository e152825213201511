#!/usr/bin/env bash
# Usage: eco/prove/run.sh [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/occ_150_fix/prove}
rtl=build/occ_150_fix/rtl
limit=${PROVE_TIMEOUT:-600}       # seconds for one sby task
[[ -f $rtl/occ_loader.sv ]] || { echo "prove: $rtl is missing, run make grade-fix-rtl"; exit 1; }
command -v sby >/dev/null || { echo "prove: sby is not installed"; exit 1; }
mkdir -p "$out"
status=0

# Any result but the expected one fails the run, so an undecided or timed-out
# proof fails it too.
run_task() {
  local name=$1 sby=$2 task=$3 expect=$4
  shift 4
  local start end result
  start=$(date +%s)
  env "$@" timeout "$limit" sby -f -d "$out/$name" "$sby" "$task" >"$out/$name.log" 2>&1
  end=$(date +%s)
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$name.log" | tail -1)
  [[ -n $result ]] || result=UNDECIDED
  if [[ $result == "$expect" ]]; then
    echo "PROVE $name: $result as expected ($((end - start)) s)"
  else
    echo "PROVE $name: $result, expected $expect ($((end - start)) s), see $out/$name.log"
    status=1
  fi
  grep -h 'failed assertion\|reached cover' "$out/$name.log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */  /' | sort -u
}

# MUTANT 25, STAGING REGISTER AND WINDOW
# The grade's proofs of steps 1 and 2, on the fixed RTL.
run_task stage_prove grade_150/prove/stage.sby prove PASS OCC_PROVE_RTL="$rtl"
run_task window_prove grade_150/prove/window.sby prove PASS OCC_PROVE_RTL="$rtl"

# MUTANT 25, ISSUE AT BLOCK ROW 0
# A task may take the properties of the tasks above it as assumptions.
run_task lag_prove eco/prove/lag.sby prove PASS
run_task lag_cover eco/prove/lag.sby cover PASS
run_task issue_sync eco/prove/issue.sby sync PASS
run_task issue_prove eco/prove/issue.sby prove PASS
run_task issue_cover eco/prove/issue.sby cover PASS
run_task outside_prove eco/prove/outside.sby prove PASS
run_task outside_cover eco/prove/outside.sby cover PASS
run_task read_prove eco/prove/read.sby prove PASS
run_task read_cover eco/prove/read.sby cover PASS

# BAD INPUTS
# Each property alone must fail on a copy of the RTL with one fault.
make_bad() {
  local name=$1 file=$2 old=$3 new=$4 dir=$out/$1_rtl
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl"/*.sv "$dir"
  OLD=$old NEW=$new python3 -c 'import os, sys; p = sys.argv[1]; s = open(p).read()
open(p, "w").write(s.replace(os.environ["OLD"], os.environ["NEW"]))' "$dir/$file"
  if cmp -s "$rtl/$file" "$dir/$file"; then
    echo "PROVE $name: the fault was not placed"
    status=1
    return 1
  fi
}

# a loader that never skips a column
if make_bad bad_skip occ_loader.sv 'assign skip    = placed && !stage_full && !loading && far_behind;' 'assign skip    = 1'"'"'b0;'; then
  run_task lag_bad_skip eco/prove/lag.sby bmc FAIL OCC_PROVE_RTL="$out/bad_skip_rtl"
fi

# a loader that steps its next column by two
if make_bad bad_step occ_loader.sv 'after_col   = next_col + 8'"'"'d1;' 'after_col   = next_col + 8'"'"'d2;'; then
  run_task issue_sync_bad_step eco/prove/issue.sby sync_bmc FAIL OCC_PROVE_RTL="$out/bad_step_rtl"
fi

# a loader that clamps the rows of a column one row low
if make_bad bad_rows occ_loader.sv "+ 10'(i - 2);" "+ 10'(i - 1);"; then
  run_task issue_bad_rows eco/prove/issue.sby bmc FAIL OCC_PROVE_RTL="$out/bad_rows_rtl"
fi

# a loader whose row lookup ignores the row
if make_bad bad_lookup occ_loader.sv ' && slot_row[s] == wanted_row[i]) begin' ') begin'; then
  run_task outside_bad_lookup eco/prove/outside.sby bmc FAIL OCC_PROVE_RTL="$out/bad_lookup_rtl"
fi

# a candidate window whose pair columns follow bit 1 of the pair
if make_bad bad_column occ_candwin.sv '{1'"'"'b0, iss_pair[0], 1'"'"'b0}' '{1'"'"'b0, iss_pair[1], 1'"'"'b0}'; then
  run_task read_bad_column eco/prove/read.sby bmc FAIL OCC_PROVE_RTL="$out/bad_column_rtl"
fi

if [[ $status == 0 ]]; then echo "PROVE: all passed"; else echo "PROVE: FAILED"; fi
exit $status
