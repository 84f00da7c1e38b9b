#!/bin/bash
# usage: scripts/stage.sh NAME OUTPUT INPUT... -- COMMAND...
# An input with '=' in it is a setting and is hashed as written.
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "$name: no command after --" >&2
  exit 2
fi
shift

digest() {
  for input in "${inputs[@]}"; do
    if [[ $input == *=* ]]; then
      echo "$input"
    elif [ -f "$input" ]; then
      echo "$input $(sha256sum < "$input" | cut -d' ' -f1)"
    else
      echo "$name: input $input is missing" >&2
      return 1
    fi
  done | sha256sum | cut -d' ' -f1
}

current=$(digest)
if [ -f "$output" ] && [ -f "$output.hash" ] && [ "$(cat "$output.hash")" = "$current" ]; then
  echo "$name: up to date"
  exit 0
fi

logs=${FLOW_DIR:-build/flow}/logs
mkdir -p "$logs"
rm -f "$output.hash"
start=$(date +%s)
"$@" 2>&1 | tee "$logs/$name.log"
if [ ! -f "$output" ]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
echo "$current" > "$output.hash"
echo "$name: done in $(( $(date +%s) - start )) s"
