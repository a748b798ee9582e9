#!/usr/bin/env bash
# Runs one flow stage when the content of its inputs or its command has changed.
# usage: flow/stage.sh OUT_DIR "INPUT FILES..." COMMAND...
set -euo pipefail
out=$1
inputs=$2
shift 2

digest=$( { printf '%s\n' "$*"; for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stage: missing input $file" >&2
    exit 1
  fi
  sha256sum "$file"
done; } | sha256sum | cut -d' ' -f1 )

if [ -f "$out/.stamp" ] && [ "$(cat "$out/.stamp")" = "$digest" ]; then
  echo "stage: $out is up to date"
  exit 0
fi

rm -rf "$out"
mkdir -p "$out"
echo "stage: building $out"
if ! "$@" > "$out/log" 2>&1; then
  tail -n 30 "$out/log" >&2
  echo "stage: $out failed, see $out/log" >&2
  exit 1
fi
echo "$digest" > "$out/.stamp"
