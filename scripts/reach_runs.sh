#!/usr/bin/env bash
# Usage: scripts/reach_runs.sh RTL_DIR REACH [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL reach runs: $*"
  exit 1
}

[[ $# -ge 2 && $# -le 3 ]] || fail "usage: scripts/reach_runs.sh RTL_DIR REACH [OUT_DIR]"
rtl_dir=${1%/}
reach=$2
[[ $reach =~ ^[0-9]+$ ]] || fail "REACH must be a number, not $reach"
out=${3:-build/reach_runs/$(echo "$rtl_dir" | tr -c 'A-Za-z0-9\n' '_')_reach$reach}
[[ -f $rtl_dir/occ_pkg.sv ]] || fail "$rtl_dir/occ_pkg.sv is missing"
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# RTL AND MODEL AT THIS REACH
# The model reads REACH from the package beside it, so the twelve runs are
# regenerated in a copy of the tree whose package differs in OCC_REACH only.
# The bench and design.json are copied unchanged, because tb/run.sh reads its
# cases and run list relative to its own tree.
tree=$out/tree
mkdir -p "$tree/rtl" "$tree/tests/cases"
cp -r tb model design.json "$tree"
rm -rf "$tree/model/__pycache__"
cp "$rtl_dir"/*.sv "$tree/rtl"
sed -i -E "s/^(\s*localparam\s+int\s+OCC_REACH\s*=\s*)[0-9]+;/\1$reach;/" "$tree/rtl/occ_pkg.sv"
[[ $(python3 "$tree/model/occ_model.py") == "REACH $reach" ]] || fail "the tree's package does not read REACH $reach"
for file in tb/occ_tb.sv tb/run.sh design.json; do
  cmp -s "$file" "$tree/$file" || fail "$tree/$file differs from $file"
done
rtl_files=
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  [[ -f $tree/rtl/$(basename "$file") ]] || fail "$rtl_dir has no $(basename "$file")"
  rtl_files="$rtl_files $tree/rtl/$(basename "$file")"
done

# CASES
runs=workload,edges,frames_eager,frames_late,early,late_row,bad_config,reset_core,reset_fab,backpressure,random_1,random_2
python3 "$tree/model/gen_cases.py" --runs "$runs" --figures >"$out/generate.log" 2>&1 ||
  { cat "$out/generate.log"; fail "case generation failed at REACH $reach"; }
cat "$out/generate.log"
if [[ $reach == $(python3 model/occ_model.py | awk '{ print $2 }') ]]; then
  python3 model/gen_cases.py --check --runs "$runs" --cases "$tree/tests/cases" ||
    fail "cases regenerated at the package's REACH differ from tests/cases"
fi

# RUNS
echo "RTL $rtl_dir at REACH $reach, logs in $out/bench"
RTL_FILES="${rtl_files# }" BENCH_OUT="$out/bench" BENCH_JOBS=${BENCH_JOBS:-2} "$tree/tb/run.sh" all | tee "$out/runs.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "the bench did not build, see $out/bench/logs/build.log"
count=$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
played=$(wc -l <"$out/runs.txt")
passed=$(grep -c ' BENCH PASS ' "$out/runs.txt")
echo "twelve runs at REACH $reach on $rtl_dir: $passed of $count passed"
[[ $played -eq $count && $passed -eq $count ]] || fail "$passed of $count runs passed, $played played"
echo "PASS reach runs: $count runs at REACH $reach on $rtl_dir"
