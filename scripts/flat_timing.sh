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
modes="func shift capture bist"
corners="slow fast"
sessions=${THREADS:-2}
rm -rf "$FLAT_REPORTS"
mkdir -p "$FLAT_REPORTS"
echo "flat: $FLAT_TOP_NETLIST with $FLAT_PARTITION_NETLIST"
echo "flat: parasitics $FLAT_TOP_SPEF and $FLAT_PARTITION_SPEF"

# Check the inputs before any session starts
missing=0
for file in "$FLAT_TOP_NETLIST" "$FLAT_PARTITION_NETLIST" \
  "${FLAT_TOP_SPEF/$corner/slow}" "${FLAT_TOP_SPEF/$corner/fast}" \
  "${FLAT_PARTITION_SPEF/$corner/slow}" "${FLAT_PARTITION_SPEF/$corner/fast}"; do
  if [ ! -r "$file" ]; then
    echo "flat: $file is missing"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "flat: FAIL, inputs missing"
  exit 1
fi

# Time one mode at one corner in a session of its own
time_one() {
  local mode=$1 corner=$2 status=0
  FLAT_MODE=$mode FLAT_CORNER=$corner THREADS=1 "$run" scripts/flat_timing.tcl \
    "$FLAT_REPORTS/${mode}_$corner.log" > "$FLAT_REPORTS/${mode}_$corner.session" 2>&1 || status=$?
  echo "$status" > "$FLAT_REPORTS/${mode}_$corner.status"
  grep '^flat: ' "$FLAT_REPORTS/${mode}_$corner.session" || true
}

# Run the sessions, as many at once as there are threads
cd "$root"
start=$(date +%s)
running=0
for mode in $modes; do
  for corner in $corners; do
    time_one "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$sessions" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
done
wait

# Misses that signoff/pending lists, under keys such as
# tormentil_flat_capture_slow (FLAT_KEY names the layout)
key=${FLAT_KEY:-tormentil}_flat
listed=" $(awk -v key="${key}_" '!/^#/ && index($1, ":") == 0 && index($1, key) == 1 {print $1}' signoff/pending 2>/dev/null | tr '\n' ' ')"

# Judge every session, and a session that did not finish as a miss
failed=0
open=0
summary=$FLAT_REPORTS/summary.txt
: > "$summary"
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    status=$(cat "$FLAT_REPORTS/$name.status" 2>/dev/null || echo none)
    if [ "$status" != 0 ] || ! grep -q ' misses [0-9]*$' "$FLAT_REPORTS/$name.summary" 2>/dev/null; then
      echo "flat: $mode at $corner did not finish (router exit $status), see $FLAT_REPORTS/$name.session"
      failed=1
      continue
    fi
    grep -v ' misses [0-9]*$' "$FLAT_REPORTS/$name.summary" >> "$summary"
    if ! grep -q ' misses 0$' "$FLAT_REPORTS/$name.summary"; then
      if [[ "$listed" == *" ${key}_$name "* ]]; then
        echo "flat: OPEN ${key}_$name, listed in signoff/pending"
        open=1
      else
        failed=1
      fi
    elif [[ "$listed" == *" ${key}_$name "* ]]; then
      echo "flat: ${key}_$name is listed in signoff/pending, but nothing under it misses"
      failed=1
    fi
  done
done
echo "flat: summary in $summary, after $(( $(date +%s) - start )) s"
sed 's/^/flat: /' "$summary"
if [ "$failed" -ne 0 ]; then
  echo "flat: FAIL"
  exit 1
fi
if [ "$open" -ne 0 ]; then
  echo "flat: OPEN"
  exit 0
fi
echo "flat: PASS"
