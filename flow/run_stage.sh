#!/bin/bash
# Stage runner
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "$name: usage: run_stage.sh NAME OUTPUT INPUT... -- COMMAND..." >&2
  exit 2
fi
shift

# Check the inputs
for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done

# Hash inputs, command, design variables and any thread count given for a trial run
# The stage is skipped when the hash equals the stamp of its last good run, so a rewrite that leaves
# a file unchanged does not rerun what follows.
stamp=$FTRG_OUT/$name.sha256
log=$FTRG_OUT/logs/$name.log
mkdir -p "$FTRG_OUT/logs"
digest=$({
  printf '%s\n' "$*" "top=${FTRG_TOP:-}" "lanes=${FTRG_LANES:-}" "include=${FTRG_INC:-}" \
    "threads=${FTRG_THREADS:-}"
  sha256sum "${inputs[@]}" | cut -d' ' -f1
} | sha256sum | cut -d' ' -f1)
if [[ -f $stamp && -f $output && $(<"$stamp") == "$digest" ]]; then
  echo "$name: up to date"
  exit 0
fi

# Run the stage
rm -f "$stamp"
echo "$name: running, log in $log"
start=$SECONDS
if ! "$@" > "$log" 2>&1; then
  echo "$name: failed after $((SECONDS - start)) s"
  tail -n 20 "$log"
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "$name: finished without writing $output"
  exit 1
fi
echo "$digest" > "$stamp"
echo "$name: done in $((SECONDS - start)) s"
