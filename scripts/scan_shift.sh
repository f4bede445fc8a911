#!/bin/bash
# Scan shift simulation
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/scan_shift.sh LEVEL [NETLIST [PARTITION_NETLIST]]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
level=$1
netlist=${2:-$build/$level/views/$level.v}
partition=""
if [ "$level" = tormentil ]; then
  partition=${3:-$build/rxlink/views/rxlink.v}
fi
simulate=${NETLIST_SIM:-$root/tools/netlist_sim.sh}
seed=${SEED:-1}
work=$build/verify/scan_$level
mkdir -p "$work"

# Check the inputs
for file in "$netlist" $partition; do
  if [ ! -s "$file" ]; then
    echo "scan: $file is missing"
    exit 1
  fi
done
echo "scan: $level from $netlist${partition:+ with $partition}"

# Trace the chains
tclsh "$root/scripts/netlist_bench.tcl" "$work" "$netlist" $partition | tee "$work/trace.log"
test "${PIPESTATUS[0]}" -eq 0

# Simulate the shift
{
  echo "-f $root/sim/kit_models.f"
  echo "+incdir+$work"
  [ -n "$partition" ] && echo "$partition"
  echo "$netlist"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$work/files.f"
echo "scan: simulating, log in $work/sim.log"
status=0
"$simulate" "$work/files.f" scan_shift_tb "$seed" "$work/sim.log" || status=$?
grep '^scan: chain' "$work/sim.log" || true

# Judge the run
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$work/sim.log"; then
  echo "scan: $level FAIL (simulator exit $status), see $work/sim.log"
  exit 1
fi
echo "scan: $level PASS"
