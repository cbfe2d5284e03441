#!/bin/bash
# Runs one flow stage unless the content of its inputs and its settings match the last run.
# usage: flow/stage.sh NAME OUTPUT SETTINGS INPUT... -- COMMAND...
set -euo pipefail

name=$1
output=$2
settings=$3
shift 3
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# file dates are not kept across sessions, so the stamp is a hash of content
key=$({
  printf '%s\n' "$settings"
  for input in "${inputs[@]}"; do
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
} | sha256sum | cut -d' ' -f1)

stamp=$(dirname "$output")/$name.stamp
log=$(dirname "$output")/logs/$name.log
if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")"
echo "$name: running, log in $log"
started=$SECONDS
if "$@" > "$log" 2>&1; then
  echo "$key" > "$stamp"
  echo "$name: done in $((SECONDS - started)) s"
else
  tail -n 40 "$log"
  echo "$name: failed after $((SECONDS - started)) s"
  exit 1
fi
