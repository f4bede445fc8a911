#!/bin/bash
# Control outputs after reset
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/xcheck.sh LEVEL [NETLIST [PARTITION_NETLIST]]" >&2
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
work=$build/verify/xcheck_$level
mkdir -p "$work"

# Check the inputs
for file in "$netlist" $partition; do
  if [ ! -s "$file" ]; then
    echo "xcheck: $file is missing"
    exit 1
  fi
done
echo "xcheck: $level from $netlist${partition:+ with $partition}"

# List the ports, leaving the data buses and scan outputs out of the check
tclsh "$root/scripts/netlist_bench.tcl" "$work" "$netlist" $partition \
  -chains 0 -data '*_tdata reg_rdata scan_out' | tee "$work/ports.log"
test "${PIPESTATUS[0]}" -eq 0

# Simulate from X
{
  echo "-f $root/sim/kit_models.f"
  echo "+incdir+$work"
  [ -n "$partition" ] && echo "$partition"
  echo "$netlist"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$work/files.f"
echo "xcheck: simulating, log in $work/sim.log"
status=0
"$simulate" "$work/files.f" xcheck_tb "$seed" "$work/sim.log" ${PLUSARGS:-} || status=$?
grep '^xcheck: ' "$work/sim.log" | grep -v '^xcheck:   ' || true

# Judge the run
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/sim.log"; then
  echo "xcheck: $level FAIL (simulator exit $status), see $work/sim.log"
  exit 1
fi
echo "xcheck: $level PASS"
