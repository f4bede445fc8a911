#!/bin/bash
# Scan shift on broken chains
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
netlist=${1:-$build/rxlink/views/rxlink.v}
work=$build/verify/scan_bad
mkdir -p "$work"
failed=0

# Take a flop from the middle of chain 5
tclsh "$root/scripts/netlist_bench.tcl" "$work/trace" "$netlist" > "$work/trace.log"
flop=$(awk '$1 == "rxlink" && $3 == "5" {getline; print $(int(NF / 2))}' "$work/trace/chains.txt")
echo "scan_bad: breaking chain 5 at $flop"

# Run one broken netlist, which must fail with the given message
expect_failure() {
  local name=$1 pin=$2 value=$3 message=$4
  echo "scan_bad: case $name, $pin tied to $value"
  tclsh "$root/tests/scan/tie_pin.tcl" "$netlist" "$work/$name.v" "$flop" "$pin" "$value"
  if BUILD=$work/$name "$root/scripts/scan_shift.sh" rxlink "$work/$name.v" > "$work/$name.log" 2>&1; then
    echo "scan_bad: case $name passed, so the check is blind"
    failed=1
  elif grep -q "$message" "$work/$name.log"; then
    grep "$message" "$work/$name.log" | head -n 2
    echo "scan_bad: case $name failed as it should"
  else
    echo "scan_bad: case $name failed for another reason, see $work/$name.log"
    failed=1
  fi
}

# Tie the shift enable low, which the trace passes and the simulation must catch
expect_failure no_shift_enable SCE "1'b0" "chain 5 FAILS"

# Tie the scan input low, where the trace must stop
expect_failure open_scan_input SCD "1'b0" "chain 5 stops"

if [ "$failed" -ne 0 ]; then
  echo "scan_bad: FAIL"
  exit 1
fi
echo "scan_bad: PASS"
