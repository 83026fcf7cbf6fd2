#!/usr/bin/env bash
# Flow stage runner with content stamps
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ "$#" -eq 0 ]; then
  echo "usage: flow/run_stage.sh NAME OUTPUT INPUT... -- COMMAND..." >&2
  exit 2
fi
shift

# Hash the inputs' content and the command, never their dates
mkdir -p build/flow/logs
stamp=build/flow/$name.sha256
digest=$(
  {
    for input in "${inputs[@]}"; do
      if [ -f "$input" ]; then
        printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
      else
        printf 'missing %s\n' "$input"
      fi
    done
    printf '%s\n' "$*"
  } | sha256sum | cut -d' ' -f1
)

# Skip a stage whose inputs are unchanged
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "== $name: inputs unchanged, keeping $output"
  exit 0
fi

# Run the stage
echo "== $name: running, log in build/flow/logs/$name.log"
rm -f "$stamp"
start=$(date +%s)
if ! bash -c "$*" > "build/flow/logs/$name.log" 2>&1; then
  tail -n 30 "build/flow/logs/$name.log"
  echo "== $name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "== $name: finished without writing $output"
  exit 1
fi
echo "$digest" > "$stamp"
echo "== $name: done in $(( $(date +%s) - start )) s"
