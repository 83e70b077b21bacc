#!/usr/bin/env bash
# Hand-off view checks on spoiled copies of the views
set -uo pipefail
cd "$(dirname "$0")/../../.."
for name in HANDOFF WORK LAYOUT_COMMAND SIMULATE_COMMAND EQUIVALENCE_COMMAND PLATFORM_DIR; do
  if [ -z "${!name:-}" ]; then
    echo "views_bad: $name is not set" >&2
    exit 2
  fi
done
cases=tests/cases/views_bad
mkdir -p "$WORK"
found=0
missed=0

# Run one check, which must end with status 1 and fail the named item
expect_failure() {
  local item=$1
  shift
  local log=$WORK/${item// /_}.log
  echo "views_bad: $item"
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL  $item" "$log"; then
    grep "^FAIL  $item" "$log"
    found=$((found + 1))
  else
    echo "views_bad: MISSED, status $status and no failed item '$item', see $log"
    missed=$((missed + 1))
  fi
}

# Spoil a copy of each view
python3 $cases/abstract_move_pin.py < "$HANDOFF/fps.lef" > "$WORK/fps.lef" || exit 2
python3 $cases/model_shift_arc.py < "$HANDOFF/fps_slow.lib" > "$WORK/fps_slow.lib" || exit 2
python3 $cases/spef_rename_net.py < "$HANDOFF/fps_slow.spef" > "$WORK/fps_slow.spef" || exit 2
python3 $cases/scan_swap_flops.py < "$HANDOFF/fps_scan_chains.json" > "$WORK/fps_scan_chains.json" || exit 2

expect_failure "signal pins" python3 scripts/check_abstract.py --lef "$WORK/fps.lef" \
  --tech-lef "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" --work "$WORK/abstract" --layout "$LAYOUT_COMMAND"
expect_failure "slow port arcs" python3 scripts/check_model.py --handoff "$HANDOFF" --corners slow \
  --model "$WORK/fps_slow.lib" --work "$WORK/model" --layout "$LAYOUT_COMMAND"
expect_failure "slow parasitics" python3 scripts/check_parasitics.py --handoff "$HANDOFF" --spef "$WORK/fps_slow.spef" \
  --work "$WORK/parasitics" --layout "$LAYOUT_COMMAND"
expect_failure "random chain order" python3 scripts/scan_shift.py --netlist "$HANDOFF/fps.v" \
  --chains "$WORK/fps_scan_chains.json" --platform "$PLATFORM_DIR" --work "$WORK/scan_shift" --simulate "$SIMULATE_COMMAND"

# The equivalence check must find the swapped gate, not stop on a fault of its own
echo "views_bad: equivalence"
$EQUIVALENCE_COMMAND --netlist "$HANDOFF/fps.v" --edit tests/cases/equivalence_bad/swap_gate.py \
  --folder "${EQUIVALENCE_FOLDER:-checks/views_bad/equivalence}" > "$WORK/equivalence.log" 2>&1
status=$?
result=$(cat "$(readlink -f "${BUILD_DIR:-build}")/${EQUIVALENCE_FOLDER:-checks/views_bad/equivalence}/result" 2>/dev/null \
  || echo missing)
if [ $status -eq 1 ] && [ "$result" = different ]; then
  echo "FAIL  equivalence: $(grep -m1 'swap_gate:' "$WORK/equivalence.log" | sed 's/^swap_gate: //'), found as a difference"
  found=$((found + 1))
else
  echo "views_bad: MISSED, the equivalence check ended with status $status as $result, see $WORK/equivalence.log"
  missed=$((missed + 1))
fi

echo "views_bad: $found of $((found + missed)) spoiled views failed their check"
[ $missed -eq 0 ]
