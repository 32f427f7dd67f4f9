#!/usr/bin/env bash
# ============================================================
# stage_key.sh    Content key of a flow stage's inputs
# ============================================================

# stage_key.sh KEY_FILE SETTING... -- INPUT...
# Writes the key file only when the inputs' content, the settings or
# the tools changed, so that its date moves only then.

set -euo pipefail

key=$1
shift
settings=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  settings+=("$1")
  shift
done
shift

mkdir -p "$(dirname "$key")"
{
  printf 'setting %s\n' "${settings[@]}"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stage_key: missing input $file" >&2
      exit 1
    fi
  done
  sha256sum "$@"
  openroad -version
  yosys -V
} >"$key.new"

if cmp -s "$key.new" "$key"; then
  rm "$key.new"
else
  mv "$key.new" "$key"
fi
