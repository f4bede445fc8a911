#!/bin/bash
# View checks on bad views
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD:-build}
handoff=$build/handoff
work=$build/verify/views_bad
spoil="python3 tests/cases/views_bad/spoil.py"
rm -rf "$work"
mkdir -p "$work"
failed=0

# A hand-off folder of links to the good views, with one file spoilt
fresh() {
  local name=$1
  mkdir -p "$work/$name/handoff"
  for file in "$root/$handoff"/*; do
    ln -s "$file" "$work/$name/handoff/$(basename "$file")"
  done
  echo "$work/$name/handoff"
}

# Run one case, which must fail with a line that matches the pattern
expect_failure() {
  local name=$1 message=$2
  shift 2
  echo "views_bad: case $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "views_bad: case $name passed, so the check is blind"
    failed=1
  elif grep -qE "$message" "$work/$name.log"; then
    grep -E "$message" "$work/$name.log" | head -n 2
    echo "views_bad: case $name failed as it should"
  else
    echo "views_bad: case $name failed for another reason, see $work/$name.log"
    failed=1
  fi
}

# Check one part of one spoilt folder
views_check() {
  local name=$1
  shift
  env HANDOFF="$work/$name/handoff" VIEWS_WORK="$work/$name/check" "$@"
}

# Move one receive pin 10 um along the south edge
folder=$(fresh pin_moved)
rm "$folder/tormentil.lef"
$spoil move-pin "$handoff/tormentil.lef" "$folder/tormentil.lef" "rx0_tvalid" 10
expect_failure pin_moved "rx0_tvalid has shapes .* in the abstract" \
  views_check pin_moved LEVELS=tormentil scripts/views_check.sh lef

# Hand over the abstract as written, with the keep-out closed and no taps
folder=$(fresh raw_abstract)
rm "$folder/tormentil.lef"
cp "$build/tormentil/views/tormentil.lef" "$folder/tormentil.lef"
expect_failure raw_abstract "lie in the keep-out" \
  views_check raw_abstract LEVELS=tormentil scripts/views_check.sh lef

# Put two ports of the pin order file on the wrong edge
mkdir -p "$work/pin_order"
sed 's/^south u_link0 rx0_tdata/north u_link0 rx0_tdata/' flow/pins/tormentil.pins > "$work/pin_order/tormentil.pins"
expect_failure pin_order "rx0_tdata\[0\] is on the south edge, and .* puts it north" \
  python3 scripts/check_views.py lef tormentil "$handoff/tormentil.lef" "$build/tormentil/eco.def" \
  --settings flow/settings/tormentil.tcl --signoff signoff/tormentil.toml --partition-lef "$handoff/rxlink.lef" \
  --pins "$work/pin_order/tormentil.pins"

# Leave the shift mode's false paths out of its plain SDC
folder=$(fresh sdc_false_paths)
rm "$folder/tormentil_shift.sdc"
$spoil drop "$handoff/tormentil_shift.sdc" "$folder/tormentil_shift.sdc" set_false_path
expect_failure sdc_false_paths "sdc: tormentil shift FAIL" \
  views_check sdc_false_paths LEVELS=tormentil MODES=shift scripts/views_check.sh sdc

# Make one setup constraint of the partition 0.1 ns looser at the fast corner
folder=$(fresh liberty_nudged)
rm "$folder/rxlink_fast.lib"
$spoil nudge "$handoff/rxlink_fast.lib" "$folder/rxlink_fast.lib" "rx_tdata[0]" setup_rising -0.1
expect_failure liberty_nudged "rx_tdata\[0\] clk rise setup .* apart by -0\.1" \
  views_check liberty_nudged LEVELS=rxlink CORNERS=fast scripts/views_check.sh liberty

# Hand over the top's slow timing view without the scan enable's checks
folder=$(fresh liberty_scan_en)
rm "$folder/tormentil_slow.lib"
$spoil untime "$handoff/tormentil_slow.lib" "$folder/tormentil_slow.lib" scan_en
expect_failure liberty_scan_en "scan_en has no setup figure in the view" \
  views_check liberty_scan_en LEVELS=tormentil CORNERS=slow scripts/views_check.sh liberty

# Hand over the slow timing view as the fast one
folder=$(fresh liberty_corner)
rm "$folder/rxlink_fast.lib"
cp "$handoff/rxlink_slow.lib" "$folder/rxlink_fast.lib"
expect_failure liberty_corner "library is named rxlink_slow|the header states 1.08 V" \
  views_check liberty_corner LEVELS=rxlink CORNERS=fast scripts/views_check.sh liberty

# Cut the fast timing view off halfway
folder=$(fresh liberty_cut)
rm "$folder/rxlink_fast.lib"
$spoil cut "$handoff/rxlink_fast.lib" "$folder/rxlink_fast.lib"
expect_failure liberty_cut "views_check: FAIL, ViewError" \
  views_check liberty_cut LEVELS=rxlink CORNERS=fast scripts/views_check.sh liberty

# Leave out the partition's typical parasitics
folder=$(fresh spef_missing)
rm "$folder/rxlink_typ.spef"
expect_failure spef_missing "rxlink_typ\.spef is missing" \
  views_check spef_missing LEVELS=rxlink CORNERS=typ scripts/views_check.sh liberty

# Leave the integration notes' clock port where an older layout had it
mkdir -p "$work/doc_stale"
cp doc/generated/*.rst "$work/doc_stale/"
sed -i -E "s/^(clk +input +north +Metal4 +)[0-9,.]+$/\12,300.00/" "$work/doc_stale/pins.rst"
expect_failure doc_stale "doc_stale/pins.rst differs from the layout" \
  python3 scripts/integration_tables.py --build "$build" --handoff "$handoff" --out "$work/doc_stale" --check

if [ "$failed" -ne 0 ]; then
  echo "views_bad: FAIL"
  exit 1
fi
echo "views_bad: PASS"
