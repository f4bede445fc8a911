#!/bin/bash
# Floorplan check against a final layout under its utilization window
set -euo pipefail
cd "$(dirname "$0")/../../.."

layout=${1:-build/rxlink/eco.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "utilization case: growing the core of $layout by 3.5%"
python3 tests/cases/floorplan_utilization/grow_core.py "$layout" "$work/bad.def" 1.035

echo "utilization case: running the floorplan check, which must fail"
if openroad -python scripts/check_floorplan.py rxlink "$work/bad.def" --stage final > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "utilization case: FAIL, the check passed a layout under its window"
  exit 1
fi
grep -E "utilization|miss|FAIL" "$work/check.log"
if ! grep -q "rxlink_floorplan_utilization: utilization .* outside 61 to 63%" "$work/check.log"; then
  echo "utilization case: FAIL, the check failed for another reason"
  exit 1
fi
echo "utilization case: PASS, the check refused the layout"
