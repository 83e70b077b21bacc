#!/usr/bin/env bash
# Equivalence with one gate swapped
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-build}

# Run the check on the edited netlist, which must fail
echo "equivalence_bad: checking the placed netlist with one AND2 turned into an OR2"
if make equivalence EQUIVALENCE_OPTIONS="--edit tests/cases/equivalence_bad/swap_gate.py --folder equivalence_bad"; then
  echo "equivalence_bad: FAIL, the edited netlist passed"
  exit 1
fi

# Require a found difference, not a setup fault or a time-out
result=$(cat "$build/equivalence_bad/result" 2>/dev/null || echo missing)
if [ "$result" != different ]; then
  echo "equivalence_bad: FAIL, the check ended as $result, not as a difference"
  exit 1
fi
echo "equivalence_bad: pass, the swapped gate was found"
