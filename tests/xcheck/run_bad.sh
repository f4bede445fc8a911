#!/bin/bash
# Control outputs with a reset cut
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
netlist=${1:-$build/rxlink/views/rxlink.v}
work=$build/verify/xcheck_bad
mkdir -p "$work"

# Cut the out_tvalid register of the output slice from rst_n
echo "xcheck_bad: out_tvalid register left without reset"
tclsh "$root/tests/scan/tie_pin.tcl" "$netlist" "$work/unreset.v" 'u_out_slice.out_tvalid$' RESET_B "1'b1"

# Expect the check to fail on out_tvalid
if BUILD=$work "$root/scripts/xcheck.sh" rxlink "$work/unreset.v" > "$work/unreset.log" 2>&1; then
  echo "xcheck_bad: the check passed, so it is blind"
  echo "xcheck_bad: FAIL"
  exit 1
fi
if ! grep -q '^xcheck: out_tvalid is x' "$work/unreset.log"; then
  echo "xcheck_bad: the check failed for another reason, see $work/unreset.log"
  echo "xcheck_bad: FAIL"
  exit 1
fi
grep '^xcheck: out_tvalid is x' "$work/unreset.log"
echo "xcheck_bad: PASS, the check failed as it should"
