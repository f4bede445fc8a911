#!/bin/bash
# Flat timing on bad inputs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
top_netlist=${1:-$build/tormentil/views/tormentil.v}
partition_netlist=${2:-$build/rxlink/views/rxlink.v}
corner='{corner}'
top_spef=${3:-$build/tormentil/views/tormentil_$corner.spef}
partition_spef=${4:-$build/rxlink/views/rxlink_$corner.spef}
work=$build/verify/flat_bad
# No row of signoff/pending applies to these cases
export FLAT_KEY=flat_bad
mkdir -p "$work"
failed=0

# Run one case, which must fail with a line that matches the given pattern
expect_failure() {
  local name=$1 netlist=$2 spef=$3 message=$4
  echo "flat_bad: case $name"
  if BUILD=$work/$name "$root/scripts/flat_timing.sh" tormentil "$netlist" "$partition_netlist" \
    "$top_spef" "$spef" > "$work/$name.log" 2>&1; then
    echo "flat_bad: case $name passed, so the check is blind"
    failed=1
  elif grep -qE "$message" "$work/$name.log"; then
    grep -E "$message" "$work/$name.log" | head -n 2
    echo "flat_bad: case $name failed as it should"
  else
    echo "flat_bad: case $name failed for another reason, see $work/$name.log"
    failed=1
  fi
}

# Leave out the partition's fast parasitics
mkdir -p "$work/missing"
cp "${partition_spef/$corner/slow}" "$work/missing/rxlink_slow.spef"
expect_failure missing "$top_netlist" "$work/missing/rxlink_$corner.spef" "rxlink_fast\.spef is missing"

# Cut the partition's parasitics off halfway
mkdir -p "$work/cut"
for name in slow fast; do
  source=${partition_spef/$corner/$name}
  head -c $(( $(stat -c %s "$source") / 2 )) "$source" > "$work/cut/rxlink_$name.spef"
done
expect_failure cut "$top_netlist" "$work/cut/rxlink_$corner.spef" "did not finish \(router exit [1-9]"

# Tie the scan enable of one synchronizer flop low, so that shift must keep
# the hold check on its D pin from reg_clk, which the clk tree misses
flop='u_regif.u_req_sync.meta$_DFF_PP0_'
python3 - "$top_netlist" "$work/held_low.v" "$flop" <<'PYTHON'
import re
import sys

source, target, flop = sys.argv[1:]
text = open(source).read()
instance = re.compile(r"(\\%s\s*\([^;]*?\.SCE\()[^)]*(\))" % re.escape(flop), re.S)
text, count = instance.subn(r"\g<1>1'b0\g<2>", text, count=1)
if count != 1:
    sys.exit("flat_bad: no scan enable pin on %s" % flop)
open(target, "w").write(text)
PYTHON
expect_failure held_low "$work/held_low.v" "$partition_spef" "shift +slow +setup WNS +[-0-9.]+ TNS +[-0-9.]+ +hold WNS +-"

# Hold scan_en at 0 in capture as well, so that no mode times it
sed '/^  capture {$/,/^  }$/ s/^\(    set_case_analysis 1 \[get_ports test_mode\]\)$/\1\n    set_case_analysis 0 [get_ports scan_en]/' \
  "$root/constraints/tormentil.sdc" > "$work/held_scan_en.sdc"
if ! grep -q 'set_case_analysis 0 \[get_ports scan_en\]' "$work/held_scan_en.sdc"; then
  echo "flat_bad: could not hold scan_en in the capture mode's constraints"
  failed=1
fi
export FLAT_SDC=$work/held_scan_en.sdc
expect_failure held_scan_en "$top_netlist" "$partition_spef" "capture +slow +no setup path from scan_en"
unset FLAT_SDC

if [ "$failed" -ne 0 ]; then
  echo "flat_bad: FAIL"
  exit 1
fi
echo "flat_bad: PASS"
