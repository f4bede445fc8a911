#!/bin/bash
# Flat timing across the hierarchy
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 5 ]; then
  echo "usage: scripts/flat_timing.sh tormentil [TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF]" >&2
  echo "       a SPEF path holds {corner} where the corner name goes" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
level=$1
if [ "$level" != tormentil ]; then
  echo "flat: only the top has partitions to time with it, not $level"
  exit 1
fi
FLAT_TOP_NETLIST=$(realpath -m "${2:-$build/tormentil/views/tormentil.v}")
FLAT_PARTITION_NETLIST=$(realpath -m "${3:-$build/rxlink/views/rxlink.v}")
corner='{corner}'
FLAT_TOP_SPEF=$(realpath -m "${4:-$build/tormentil/views/tormentil_$corner.spef}")
FLAT_PARTITION_SPEF=$(realpath -m "${5:-$build/rxlink/views/rxlink_$corner.spef}")
FLAT_REPORTS=$(realpath -m "$build/verify/flat_timing")
export FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_REPORTS
run=${LAYOUT_RUN:-$root/tools/layout_run.sh}
mkdir -p "$FLAT_REPORTS"
echo "flat: $FLAT_TOP_NETLIST with $FLAT_PARTITION_NETLIST"
echo "flat: parasitics $FLAT_TOP_SPEF and $FLAT_PARTITION_SPEF"

# Time it from the root, where the constraints are
cd "$root"
status=0
"$run" scripts/flat_timing.tcl "$FLAT_REPORTS/flat_timing.log" > "$FLAT_REPORTS/session.log" 2>&1 || status=$?
grep '^flat: ' "$FLAT_REPORTS/session.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^flat: PASS' "$FLAT_REPORTS/session.log"; then
  echo "flat: FAIL (router exit $status), see $FLAT_REPORTS/session.log"
  exit 1
fi
