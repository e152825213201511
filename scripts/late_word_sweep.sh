#!/usr/bin/env bash
# Usage: scripts/late_word_sweep.sh RTL_DIR REACH [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL late word sweep: $*"
  exit 1
}

[[ $# -ge 2 && $# -le 3 ]] || fail "usage: scripts/late_word_sweep.sh RTL_DIR REACH [OUT_DIR]"
rtl_dir=${1%/}
reach=$2
[[ $reach =~ ^[0-9]+$ ]] || fail "REACH must be a number, not $reach"
out=${3:-build/late_word_sweep/$(echo "$rtl_dir" | tr -c 'A-Za-z0-9\n' '_')_reach$reach}
cases=tests/cases/late_word_reach$reach
[[ -f $rtl_dir/occ_pkg.sv ]] || fail "$rtl_dir/occ_pkg.sv is missing"
[[ -d $cases ]] || fail "$cases is missing, run python3 model/late_word_cases.py --reach $reach"
command -v verilator >/dev/null || fail "verilator is not on PATH"
rm -rf "$out"
mkdir -p "$out"

# CASES
python3 model/late_word_cases.py --reach "$reach" --check || fail "$cases does not match the generator"
names=$(python3 model/late_word_cases.py --list) || fail "the generator gives no case list"

# RTL AT THIS REACH
# The copy takes the package's OCC_REACH line changed and nothing else, so the
# bench reads the same REACH from occ_pkg as the cases were made for.
mkdir -p "$out/rtl"
cp "$rtl_dir"/*.sv "$out/rtl"
sed -i -E "s/^(\s*localparam\s+int\s+OCC_REACH\s*=\s*)[0-9]+;/\1$reach;/" "$out/rtl/occ_pkg.sv"
[[ $(python3 model/occ_model.py --package "$out/rtl/occ_pkg.sv") == "REACH $reach" ]] ||
  fail "the package copy does not read REACH $reach"
rtl_files=
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  [[ -f $out/rtl/$(basename "$file") ]] || fail "$rtl_dir has no $(basename "$file")"
  rtl_files="$rtl_files $out/rtl/$(basename "$file")"
done
echo "RTL $rtl_dir at REACH $reach, cases $cases, logs in $out"

# RUNS
# Each case line gives the verdict, the results flagged where they must not
# be, the other failures and the flagged positions that the log lists.
count=0
passed=0
failed=0
five=0
for name in $names; do
  count=$((count + 1))
  line=$(RTL_FILES="${rtl_files# }" BENCH_OUT="$out/bench" BENCH_JOBS=${BENCH_JOBS:-2} \
    tb/run.sh "$name" "+cases=$cases") || fail "the bench did not build, see $out/bench/logs/build.log"
  log=$(awk '{ print $NF }' <<<"$line")
  verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" 2>/dev/null | tail -1)
  zone=$(sed -n 's/^underrun zone must not flag: [0-9]* results, \([0-9]*\) flagged$/\1/p' "$log" 2>/dev/null)
  total=$(sed -n 's/^first [0-9]* of \([0-9]*\) failures:$/\1/p' "$log" 2>/dev/null)
  positions=$(sed -n 's/^  request [0-9]* at cycle [0-9]* (frame \([0-9]*\) position \([0-9]*\), must not flag): expected [0-9a-f]*, got [0-9a-f]*[13579bdf]$/\1:\2/p' "$log" 2>/dev/null |
    awk -F: '
      $1 == frame && $2 == last + 1 { last = $2; next }
      { if (frame != "") printf "%s%s", (n++ ? ", " : ""), (first == last ? "frame " frame " position " first : "frame " frame " positions " first " to " last)
        frame = $1; first = $2; last = $2 }
      END { if (frame != "") printf "%s%s", (n++ ? ", " : ""), (first == last ? "frame " frame " position " first : "frame " frame " positions " first " to " last) }')
  if [[ $verdict == "BENCH PASS" && $zone == 0 && -z $total ]]; then
    passed=$((passed + 1))
    printf '%-20s PASS\n' "$name"
  elif [[ $verdict == "BENCH FAIL" && -n $zone && -n $total ]]; then
    failed=$((failed + 1))
    shown=$(grep -c '^  request ' "$log")
    [[ $zone == 5 && $total == 5 && $positions == "frame 2 positions 0 to 4" ]] && five=$((five + 1))
    printf '%-20s FAIL  %d flagged in the must-not-flag zone, %d other failures%s%s\n' "$name" "$zone" \
      "$((total - zone))" "${positions:+, }$positions" "$([[ $shown -lt $total ]] && echo " (first $shown listed)")"
  else
    failed=$((failed + 1))
    printf '%-20s FAIL  unread log, see %s\n' "$name" "$log"
  fi
done

# SUMMARY
played=$((passed + failed))
echo "late word sweep at REACH $reach on $rtl_dir: $passed of $count passed, $failed failed"
[[ $failed -gt 0 ]] && echo "$five of the $failed failures flag exactly frame 2 positions 0 to 4 and nothing else"
[[ $count -gt 0 && $played -eq $count ]] || fail "$played of $count cases played"
[[ $failed -eq 0 ]] || fail "$failed of $count cases failed"
echo "PASS late word sweep: $count cases at REACH $reach on $rtl_dir"
