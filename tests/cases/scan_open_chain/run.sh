#!/bin/bash
# Scan check against a chain that is open at one flop
set -euo pipefail
cd "$(dirname "$0")/../../.."

layout=${1:-build/rxlink/place.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "open chain case: cutting one chain of $layout"
python3 tests/cases/scan_open_chain/cut_chain.py "$layout" "$work/bad.def"

echo "open chain case: running the scan check, which must fail"
if openroad -python scripts/check_scan.py rxlink "$work/bad.def" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "open chain case: FAIL, the check passed an open chain"
  exit 1
fi
grep -E "^FAIL" "$work/check.log"
if ! grep -q "rxlink_scan_open" "$work/check.log"; then
  echo "open chain case: FAIL, the check failed for another reason"
  exit 1
fi
echo "open chain case: PASS, the check refused the layout"
