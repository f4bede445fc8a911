#!/usr/bin/env bash
# Infrastructure unit tests
#
# Usage: run.sh [axis_slice|regif|tap ...]    (default all three)
# BUILD_DIR, SEEDS, THREADS and MUTANTS (0 skips them) override the defaults.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/infra"
build=${BUILD_DIR:-$root/build/unit/infra}
seeds=${SEEDS:-"1 2 3 4"}
threads=${THREADS:-2}
mutants=${MUTANTS:-1}
benches=${*:-"axis_slice regif tap"}

declare -A rtl=(
  [axis_slice]="common/axis_slice.sv"
  [regif]="common/sync2.sv common/rst_sync.sv top/regif.sv"
  [tap]="common/sync2.sv common/rst_sync.sv top/tap.sv"
)

# Each mutant is bench@@file@@sed pattern@@replacement, and the bench must fail on it
mutant_list=(
  "axis_slice@@axis_slice.sv@@in_tready <= !skid_valid_next && !hold;@@in_tready <= !hold;"
  "axis_slice@@axis_slice.sv@@out_tdata <= skid_valid ? skid_data : in_tdata;@@out_tdata <= in_tdata;"
  "regif@@regif.sv@@assign port_done = port_req && ack_sync && core_up;@@assign port_done = port_req \\&\\& core_up;"
  "regif@@regif.sv@@cfg_delta <= (port_wdata == 32'd0) ? 32'd1 : port_wdata;@@cfg_delta <= port_wdata;"
  "regif@@regif.sv@@^    if (take) begin@@    if (1'b1) begin"
  "tap@@tap.sv@@always_ff @(negedge tck or negedge tap_rst_n)@@always_ff @(posedge tck or negedge tap_rst_n)"
  "tap@@tap.sv@@TEST_LOGIC_RESET: ir <= IR_IDCODE;@@TEST_LOGIC_RESET: ir <= 4'hF;"
  "tap@@tap.sv@@status_done ? {mbist_status\\[31:1\\], 1'b1} : 32'd0@@{mbist_status[31:1], status_done}"
)

# Build one bench from a list of sources
build_bench() {
  local bench=$1 dir=$2
  shift 2
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module "${bench}_tb" \
    --Mdir "$dir" -o tb "$@" "$here/${bench}_tb.sv" > "$dir.log" 2>&1
}

# Run a bench once per seed; succeed only if every run passes
run_bench() {
  local bench=$1 dir=$2 quiet=$3 seed
  for seed in $seeds; do
    if ! "$dir/tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +detune=$((seed * 13)) \
      > "$dir/seed$seed.log" 2>&1 || ! grep -q "^PASS $bench" "$dir/seed$seed.log"; then
      [ "$quiet" = 1 ] || echo "$bench: seed $seed FAILED, see $dir/seed$seed.log"
      return 1
    fi
    [ "$quiet" = 1 ] || grep -E "^$bench: [0-9]" "$dir/seed$seed.log" | sed "s/^/  seed $seed: /" || true
  done
}

failed=0
for bench in $benches; do
  mkdir -p "$build"
  sources=()
  for file in ${rtl[$bench]}; do
    sources+=("$root/rtl/$file")
  done

  echo "$bench: building"
  if ! build_bench "$bench" "$build/$bench" "${sources[@]}"; then
    echo "$bench: build failed, see $build/$bench.log"
    failed=1
    continue
  fi
  echo "$bench: running seeds $seeds"
  if run_bench "$bench" "$build/$bench" 0; then
    echo "$bench: PASS"
  else
    failed=1
  fi

  [ "$mutants" = 0 ] && continue
  index=0
  for entry in "${mutant_list[@]}"; do
    target=${entry%%@@*}
    rest=${entry#*@@}
    file=${rest%%@@*}
    rest=${rest#*@@}
    text=${rest%%@@*}
    replacement=${rest#*@@}
    [ "$target" = "$bench" ] || continue
    index=$((index + 1))
    dir="$build/${bench}_mutant$index"
    mkdir -p "$dir.src"
    mutated=()
    for source in "${sources[@]}"; do
      if [ "$(basename "$source")" = "$file" ]; then
        sed "s#$text#$replacement#" "$source" > "$dir.src/$file"
        if cmp -s "$source" "$dir.src/$file"; then
          echo "$bench: mutant $index does not apply to $file"
          failed=1
          continue 2
        fi
        mutated+=("$dir.src/$file")
      else
        mutated+=("$source")
      fi
    done
    if ! build_bench "$bench" "$dir" "${mutated[@]}"; then
      echo "$bench: mutant $index build failed, see $dir.log"
      failed=1
    elif run_bench "$bench" "$dir" 1; then
      echo "$bench: mutant $index SURVIVED ($replacement)"
      failed=1
    else
      echo "$bench: mutant $index caught"
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "infra: FAIL"
  exit 1
fi
echo "infra: PASS"
