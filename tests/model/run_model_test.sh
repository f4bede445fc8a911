#!/bin/bash
# Model self-test
set -euo pipefail
cd "$(dirname "$0")/../.."

# Take the simulator command from the make include in tools/
if [ -z "${SIMULATE:-}" ]; then
  echo "MODEL FAIL: SIMULATE is not set" >&2
  exit 1
fi

build=${BUILD_DIR:-build}/model_test
mkdir -p "$build"
log=$build/model_test.log
echo "model self-test: $SIMULATE -f tests/model/model_test.f"
if ! $SIMULATE -f tests/model/model_test.f 2>&1 | tee "$log"; then
  echo "MODEL FAIL: the simulation ended with an error" >&2
  exit 1
fi

# Accept only a log whose verdict is a pass
if ! grep -qx 'MODEL PASS' "$log" || grep -q 'MODEL FAIL' "$log"; then
  echo "MODEL FAIL: no pass in $log" >&2
  exit 1
fi
echo "model self-test passed, log in $log"
