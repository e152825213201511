#!/usr/bin/env bash
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "usage: flow/stage.sh NAME OUTPUT INPUTS... -- COMMAND..." >&2
  exit 2
fi
shift

build_dir=${BUILD_DIR:?BUILD_DIR is not set}
mkdir -p "$build_dir/logs" "$build_dir/stamps"
stamp=$build_dir/stamps/$name.sha256
log=$build_dir/logs/$name.log

for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stage $name: missing input $input" >&2
    exit 1
  fi
done
# The stage reruns when any input's content or the command line changes.
hash=$({ sha256sum "${inputs[@]}"; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

if [[ -f $output && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "stage $name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  echo "stage $name: FAILED after $(( $(date +%s) - start )) s, last lines of $log:" >&2
  tail -n 30 "$log" >&2
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "stage $name: FAILED, $output was not written" >&2
  exit 1
fi
echo "$hash" >"$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
