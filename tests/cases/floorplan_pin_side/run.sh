#!/bin/bash
# Floorplan check against a pin on the wrong edge
set -euo pipefail
cd "$(dirname "$0")/../../.."

layout=${1:-build/rxlink/place.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "pin side case: moving rx_tvalid of $layout to the north edge"
python3 tests/cases/floorplan_pin_side/move_pin.py "$layout" "$work/bad.def" rx_tvalid

echo "pin side case: running the floorplan check, which must fail"
if openroad -python scripts/check_floorplan.py rxlink "$work/bad.def" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "pin side case: FAIL, the check passed a pin on the wrong edge"
  exit 1
fi
grep -E "miss|FAIL" "$work/check.log"
if ! grep -q "rx_tvalid is not on the south edge" "$work/check.log"; then
  echo "pin side case: FAIL, the check failed for another reason"
  exit 1
fi
echo "pin side case: PASS, the check refused the layout"
