#!/bin/bash
# Flat timing on bad parasitics
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
top_netlist=${1:-$build/tormentil/views/tormentil.v}
partition_netlist=${2:-$build/rxlink/views/rxlink.v}
corner='{corner}'
top_spef=${3:-$build/tormentil/views/tormentil_$corner.spef}
partition_spef=${4:-$build/rxlink/views/rxlink_$corner.spef}
work=$build/verify/flat_bad
mkdir -p "$work"
failed=0

# Run one case, which must fail with the given message
expect_failure() {
  local name=$1 spef=$2 message=$3
  echo "flat_bad: case $name"
  if BUILD=$work/$name "$root/scripts/flat_timing.sh" tormentil "$top_netlist" "$partition_netlist" \
    "$top_spef" "$spef" > "$work/$name.log" 2>&1; then
    echo "flat_bad: case $name passed, so the check is blind"
    failed=1
  elif grep -qF "$message" "$work/$name.log"; then
    grep -F "$message" "$work/$name.log" | head -n 2
    echo "flat_bad: case $name failed as it should"
  else
    echo "flat_bad: case $name failed for another reason, see $work/$name.log"
    failed=1
  fi
}

# Leave out the partition's fast parasitics
mkdir -p "$work/missing"
cp "${partition_spef/$corner/slow}" "$work/missing/rxlink_slow.spef"
expect_failure missing "$work/missing/rxlink_$corner.spef" "rxlink_fast.spef is missing"

# Cut the partition's parasitics off halfway
mkdir -p "$work/cut"
for name in slow fast; do
  source=${partition_spef/$corner/$name}
  head -c $(( $(stat -c %s "$source") / 2 )) "$source" > "$work/cut/rxlink_$name.spef"
done
expect_failure cut "$work/cut/rxlink_$corner.spef" "FAIL (router exit"

if [ "$failed" -ne 0 ]; then
  echo "flat_bad: FAIL"
  exit 1
fi
echo "flat_bad: PASS"
