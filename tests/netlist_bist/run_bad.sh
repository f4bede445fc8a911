#!/bin/bash
# Netlist BIST with a stuck SRAM bit
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
work=$build/verify/bist_bad
mkdir -p "$work"

# Hold bit 5 of port A read data of u_link2.u_tmem1 at 0
echo "bist_bad: u_link2.u_tmem1 A_DOUT[5] stuck at 0"
if BUILD=$work BENCH_DEFINES=STUCK_FAULT "$root/scripts/netlist_bist.sh" tormentil "$@" > "$work/stuck.log" 2>&1; then
  echo "bist_bad: the check passed, so it is blind"
  echo "bist_bad: FAIL"
  exit 1
fi
if ! grep -q 'failing: u_link2.u_tmem1$' "$work/stuck.log"; then
  echo "bist_bad: the check failed for another reason, see $work/stuck.log"
  echo "bist_bad: FAIL"
  exit 1
fi
grep -E 'MBIST_STATUS|failing' "$work/stuck.log"
echo "bist_bad: PASS, the check failed as it should"
