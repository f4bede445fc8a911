#!/bin/bash
# Hand-off views against the layouts they came from
set -uo pipefail

usage() {
  echo "usage: scripts/views_check.sh [lef] [sdc] [liberty] [doc]" >&2
  echo "       HANDOFF, LEVELS, CORNERS and MODES narrow what is checked" >&2
  exit 2
}
parts=${*:-lef sdc liberty doc}
for part in $parts; do
  case $part in lef|sdc|liberty|doc) ;; *) usage ;; esac
done
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}
handoff=${HANDOFF:-$build/handoff}
work=${VIEWS_WORK:-$build/verify/views}
levels=${LEVELS:-rxlink tormentil}
corners=${CORNERS:-slow typ fast}
modes=${MODES:-func shift capture bist}
run=${LAYOUT_RUN:-$root/tools/layout_run.sh}
sessions=${THREADS:-2}
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Port timing at one slew on every input, the clocks' included, and the
# constraints' load on every output. A view may differ from flat timing by
# the hold uncertainty of the constraints, 50 ps, at most.
slew=0.174
load=0.020
tolerance=0.05

rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)
failed=0
echo "views_check: $handoff, parts $parts, levels $levels"

# Every view that a part reads must be there
for level in $levels; do
  needed=""
  case " $parts " in *" lef "*) needed+=" $handoff/$level.lef $build/$level/eco.def" ;; esac
  case " $parts " in *" sdc "*) for mode in $modes; do needed+=" $handoff/${level}_$mode.sdc $build/$level/sdc/${level}_$mode.sdc.slack"; done ;; esac
  case " $parts " in *" liberty "*) needed+=" $handoff/$level.v"; for corner in $corners; do needed+=" $handoff/${level}_$corner.lib $handoff/${level}_$corner.spef"; done ;; esac
  for file in $needed; do
    if [ ! -s "$file" ]; then
      echo "views_check: $file is missing"
      failed=1
    fi
  done
done
if [ "$failed" -ne 0 ]; then
  echo "views_check: FAIL, views missing"
  exit 1
fi

# Run one router session in the background, at most as many as threads
running=0
session() {
  local name=$1
  shift
  ( env "$@" THREADS=1 "$run" "${script}" "$work/$name.log" > "$work/$name.out" 2>&1; echo $? > "$work/$name.status" ) &
  running=$((running + 1))
  if [ "$running" -ge "$sessions" ]; then
    wait -n || true
    running=$((running - 1))
  fi
}

# Judge a session by its exit and by the line it must print
judged() {
  local name=$1 pattern=$2
  grep -E '^(lef|sdc|ports): ' "$work/$name.out" | grep -v '^ports: .* so far$' | sed 's/^/views_check: /'
  if [ "$(cat "$work/$name.status" 2>/dev/null)" != 0 ] || ! grep -qE "$pattern" "$work/$name.out"; then
    echo "views_check: $name did not finish, see $work/$name.out"
    return 1
  fi
}

# Abstracts against the final layouts, the pin order files and the taps
if [[ " $parts " == *" lef "* ]]; then
  for level in $levels; do
    python3 scripts/check_views.py lef "$level" "$handoff/$level.lef" "$build/$level/eco.def" \
      --settings "flow/settings/$level.tcl" --signoff "signoff/$level.toml" \
      --partition-lef "$handoff/rxlink.lef" || failed=1
    script=scripts/lef_read.tcl
    session "lef_$level" LEF_TECH="$tech_lef" LEF_FILE="$handoff/$level.lef" LEF_MACRO="$level"
  done
  wait
  running=0
  for level in $levels; do
    judged "lef_$level" "^lef: $level read" || failed=1
  done
fi

# Each mode's plain SDC read back without the mode
if [[ " $parts " == *" sdc "* ]]; then
  script=scripts/mode_sdc.tcl
  for level in $levels; do
    for mode in $modes; do
      session "sdc_${level}_$mode" SDC_CHECK=1 LEVEL="$level" BUILD_DIR="$build/$level" INPUT=eco VIEWS="$build/$level/views" \
        SDC_MODE="$mode" SDC_OUT="$handoff/${level}_$mode.sdc" SDC_SLACK="$build/$level/sdc/${level}_$mode.sdc.slack"
    done
  done
  wait
  running=0
  for level in $levels; do
    for mode in $modes; do
      judged "sdc_${level}_$mode" "^sdc: $level $mode PASS" || failed=1
    done
  done
fi

# Timing views against flat timing of the same ports
if [[ " $parts " == *" liberty "* ]]; then
  script=scripts/port_timing.tcl
  for level in $levels; do
    for corner in $corners; do
      partition=()
      if [ "$level" = tormentil ]; then
        partition=(PORT_PARTITION_NETLIST="$handoff/rxlink.v" PORT_PARTITION_SPEF="$handoff/rxlink_$corner.spef")
      fi
      session "ports_${level}_$corner" PORT_LEVEL="$level" PORT_CORNER="$corner" PORT_NETLIST="$handoff/$level.v" \
        PORT_SPEF="$handoff/${level}_$corner.spef" "${partition[@]}" PORT_SLEW=$slew PORT_OUT="$work/ports_${level}_$corner.tsv"
    done
  done
  wait
  running=0
  for level in $levels; do
    for corner in $corners; do
      if judged "ports_${level}_$corner" "^ports: wrote [0-9]+ figures"; then
        python3 scripts/check_views.py liberty "$level" "$corner" "$handoff/${level}_$corner.lib" \
          "$work/ports_${level}_$corner.tsv" "$work/liberty_${level}_$corner.tsv" \
          --slew $slew --load $load --tolerance $tolerance --timed scan_en || failed=1
      else
        failed=1
      fi
    done
  done
fi

# Tables of the integration notes against the final layout
if [[ " $parts " == *" doc "* ]]; then
  python3 scripts/integration_tables.py --build "$build" --handoff "$handoff" --out doc/generated --check \
    | sed 's/^/views_check: /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || failed=1
fi

echo "views_check: done in $(( $(date +%s) - start )) s"
if [ "$failed" -ne 0 ]; then
  echo "views_check: FAIL"
  exit 1
fi
echo "views_check: PASS"
