#!/bin/bash
# Netlist memory BIST through the TAP
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/netlist_bist.sh tormentil [NETLIST [PARTITION_NETLIST]]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
level=$1
if [ "$level" != tormentil ]; then
  echo "bist: the TAP is at the top level, not in $level"
  exit 1
fi
netlist=${2:-$build/$level/views/$level.v}
partition=${3:-$build/rxlink/views/rxlink.v}
simulate=${NETLIST_SIM:-$root/tools/netlist_sim.sh}
seed=${SEED:-1}
work=$build/verify/bist_$level
mkdir -p "$work"

# Check the inputs
for file in "$netlist" "$partition"; do
  if [ ! -s "$file" ]; then
    echo "bist: $file is missing"
    exit 1
  fi
done
echo "bist: $level from $netlist with $partition"

# List the ports
tclsh "$root/scripts/netlist_bench.tcl" "$work" "$netlist" "$partition" -chains 0 | tee "$work/ports.log"
test "${PIPESTATUS[0]}" -eq 0

# Simulate the test, with any bench defines from BENCH_DEFINES
{
  echo "-f $root/sim/kit_models.f"
  echo "+incdir+$work"
  for define in ${BENCH_DEFINES:-}; do
    echo "+define+$define"
  done
  echo "$partition"
  echo "$netlist"
  echo "$root/tests/netlist_bist/netlist_bist_tb.sv"
} > "$work/files.f"
echo "bist: simulating, log in $work/sim.log"
status=0
"$simulate" "$work/files.f" netlist_bist_tb "$seed" "$work/sim.log" || status=$?
grep '^bist: ' "$work/sim.log" || true

# Judge the run
if [ "$status" -ne 0 ] || ! grep -q '^BIST PASS' "$work/sim.log"; then
  echo "bist: $level FAIL (simulator exit $status), see $work/sim.log"
  exit 1
fi
echo "bist: $level PASS"
