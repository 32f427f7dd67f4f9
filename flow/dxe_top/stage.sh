#!/usr/bin/env bash
# ============================================================
# stage.sh    Run a flow stage when its inputs change
# ============================================================

# stage.sh NAME BUILD_DIR OUTPUT INPUT... -- COMMAND...
# The key is a hash of the inputs' content, the command line and the
# tool versions. The stage runs when the key differs from its stamp or
# when its output is missing.

set -euo pipefail

name=$1
build=$2
output=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

mkdir -p "$build/stamps" "$build/logs" "$build/reports"
stamp=$build/stamps/$name
log=$build/logs/$name.log

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done

key=$( {
  sha256sum "${inputs[@]}"
  printf '%s\n' "$*"
  openroad -version
  yosys -V
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$name: up to date"
  exit 0
fi

# clear the stamp first, so that a failed run is redone next time
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: failed, see $log" >&2
  exit 1
fi
seconds=$(( $(date +%s) - start ))
printf '%-10s %6d s\n' "$name" "$seconds" >"$build/reports/runtime_$name.txt"
echo "$key" >"$stamp"
echo "$name: done in $seconds s"
