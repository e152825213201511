#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# CHANGE FILES AS GENERATED
if python3 eco/reload_change.py --out "$work" >"$work/good.log" 2>&1 &&
   cmp -s "$work/reload.change" eco/reload.change && cmp -s "$work/reload_150.change" eco/reload_150.change; then
  echo "PASS reload_change: gates match the counter, both change files as generated"
else
  echo "FAIL reload_change: the generator failed or a change file differs from its output"
  cat "$work/good.log"
  status=1
fi
for change in eco/reload.change eco/reload_150.change; do
  python3 eco/change.py "$change" || status=1
done

# A WRONG GATE
if python3 eco/reload_change.py --out "$work/bad" --break count2_d >"$work/bad.log" 2>&1; then
  echo "FAIL reload_change_broken: a wrong count2_d gate was not found"
  status=1
elif grep -q "states differ from the patch's counter" "$work/bad.log"; then
  echo "PASS reload_change_broken: $(head -1 "$work/bad.log")"
else
  echo "FAIL reload_change_broken: $(head -3 "$work/bad.log")"
  status=1
fi
exit $status
