#!/usr/bin/env bash
# Usage: grade_150/prove/run.sh [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/occ_150/prove}
rtl=build/occ_150/rtl
limit=${PROVE_TIMEOUT:-1800}      # seconds for one sby task
[[ -f $rtl/occ_seq.sv ]] || { echo "prove: $rtl is missing, run make grade-rtl"; exit 1; }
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

# MUTANT 11
run_task bounds_prove grade_150/prove/bounds.sby prove PASS
run_task bounds_cover grade_150/prove/bounds.sby cover PASS

# MUTANT 25
# Only the staging register and the window are proved. That an issue at block
# row 0 reads only columns of block row 0 is not.
run_task stage_prove grade_150/prove/stage.sby prove PASS
run_task stage_cover grade_150/prove/stage.sby cover PASS
run_task window_prove grade_150/prove/window.sby prove PASS
run_task window_cover grade_150/prove/window.sby cover PASS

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

# an ingest that sets no error on a bad configuration word
if make_bad bad_word occ_ingest.sv $'      if (raster_error || (take_word && word_bad))\n' $'      if (raster_error)\n'; then
  run_task bounds_bad_word grade_150/prove/bounds.sby bmc FAIL OCC_PROVE_RTL="$out/bad_word_rtl"
fi

# a loader whose lookup descriptor is not held while its column is read
if make_bad bad_desc occ_loader.sv $'    if (!desc_valid) begin\n      desc_found <= look_found;' $'    begin\n      desc_found <= look_found;'; then
  run_task stage_bad_desc grade_150/prove/stage.sby bmc FAIL OCC_PROVE_RTL="$out/bad_desc_rtl"
  run_task window_bad_desc grade_150/prove/window.sby bmc FAIL OCC_PROVE_RTL="$out/bad_desc_rtl"
fi

if [[ $status == 0 ]]; then echo "PROVE: all passed"; else echo "PROVE: FAILED"; fi
exit $status
