#!/usr/bin/env bash
# Usage: eco/fix_rtl.sh OUT_DIR PATCH...
# Copies the frozen RTL of rtl/ to OUT_DIR and applies each patch in turn: for
# the 133 MHz part eco/late_word.patch, for the 150 MHz grade grade_150/rtl.patch
# and then eco/late_word_150.patch. rtl/ and the patches are left as they are.
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
shift
[[ $# -gt 0 ]] || { echo "fix_rtl: no patch given"; exit 1; }
for patch_file in "$@"; do
  [[ -s $patch_file ]] || { echo "fix_rtl: $patch_file is missing or empty"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
cp rtl/*.sv "$out"

# Every hunk must land where its patch says, with no fuzz and no offset: a hunk
# that moved means that the copy is not the base the patch was made on.
for patch_file in "$@"; do
  log=$(patch -p1 -d "$out" --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i "$(realpath "$patch_file")" 2>&1) || {
    echo "$log"
    echo "fix_rtl: $patch_file does not apply to $out"
    exit 1
  }
  echo "$log"
  if grep -q 'offset' <<<"$log"; then
    echo "fix_rtl: hunks of $patch_file apply only at an offset"
    exit 1
  fi
  echo "fix_rtl: $patch_file applied to $out"
done
