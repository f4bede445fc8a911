#!/bin/bash
# Scan check against a synchronizer whose stages are swapped in a chain
set -euo pipefail
cd "$(dirname "$0")/../../.."

layout=${1:-build/rxlink/place.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "synchronizer order case: swapping the stages of one synchronizer in $layout"
python3 tests/cases/scan_sync_order/swap_stages.py "$layout" "$work/bad.def"

echo "synchronizer order case: running the scan check, which must fail"
if openroad -python scripts/check_scan.py rxlink "$work/bad.def" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "synchronizer order case: FAIL, the check passed a first stage that feeds another flop"
  exit 1
fi
grep -E "^FAIL" "$work/check.log"
if ! grep -q "rxlink_scan_lockups: .*first stage" "$work/check.log"; then
  echo "synchronizer order case: FAIL, the check failed for another reason"
  exit 1
fi
echo "synchronizer order case: PASS, the check refused the layout"
