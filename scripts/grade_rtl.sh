#!/usr/bin/env bash
# Usage: scripts/grade_rtl.sh PATCH OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$1
out=$2
[[ -f $patch_file ]] || { echo "grade_rtl: $patch_file is missing"; exit 1; }

# FROZEN RTL
rm -rf "$out"
mkdir -p "$out"
cp rtl/*.sv "$out"

if [[ ! -s $patch_file ]]; then
  echo "grade_rtl: $patch_file is empty, $out holds the frozen RTL"
  exit 0
fi

# PATCH
# Every hunk must land where the patch says, with no fuzz and no offset, because
# a hunk that moved means rtl/ is no longer the base that the patch was made on.
log=$(patch -p1 -d "$out" --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i "$(realpath "$patch_file")" 2>&1) || {
  echo "$log"
  echo "grade_rtl: $patch_file does not apply to rtl/"
  exit 1
}
echo "$log"
if grep -q 'offset' <<<"$log"; then
  echo "grade_rtl: hunks of $patch_file apply only at an offset"
  exit 1
fi
echo "grade_rtl: $patch_file applied to $out"
