#!/usr/bin/env bash
# Simulation hook of the own checks

set -euo pipefail

# Read the mode, top and file list
options=()
if [ "${1:-}" = "--gates" ]; then
  options+=(-nospecify)
  shift
fi
top=$1
files=$2
shift 2

# Compile and run at once, in four states
# The kit's cell models hold timing checks with zero limits, which are switched off for netlists.
threads=${NUM_THREADS:-4}
exec poppy sim -f "$files" --top "$top" --threads "$threads" --build-threads "$threads" "${options[@]}" "$@"
