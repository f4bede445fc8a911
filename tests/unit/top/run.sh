#!/usr/bin/env bash
# Top level unit test
#
# Usage: run.sh [RUN ...]    runs are adapt, fixed, bist and mutants (default all four)
# BUILD_DIR, BLOCKS, SEED, INIT, LANES and THREADS override the defaults below.
# INIT=2 starts every register at random instead of zero.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/top"
build=${BUILD_DIR:-$root/build/unit/top}
blocks=${BLOCKS:-8}
seed=${SEED:-1}
init=${INIT:-0}
lanes=${LANES:-1}
threads=${THREADS:-2}
runs=${*:-"adapt fixed bist mutants"}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

sources=(
  rtl/common/xform_pkg.sv
  rtl/top/top_pkg.sv
  rtl/common/sync2.sv
  rtl/common/rst_sync.sv
  rtl/common/cgate.sv
  rtl/common/lockup.sv
  rtl/common/axis_slice.sv
  rtl/common/sram_sp512x64.sv
  rtl/common/sram_tp256x32.sv
  rtl/common/mbist.sv
  rtl/common/xform_twiddle.sv
  rtl/common/xform_agen.sv
  rtl/common/xform_bfly.sv
  rtl/common/xform_cmul.sv
  rtl/common/xform.sv
  rtl/link/*.sv
  rtl/top/regif.sv
  rtl/top/tap.sv
  rtl/top/mbist_ctl.sv
  rtl/top/top_store.sv
  rtl/top/smem_port.sv
  rtl/top/ref_in.sv
  rtl/top/pwr_recip.sv
  rtl/top/pwr.sv
  rtl/top/bcast.sv
  rtl/top/top_seq.sv
  rtl/top/link_bank.sv
  rtl/top/tormentil.sv
  tb/model/tormentil_model_pkg.sv
)

# Each mutant is file|text|replacement, and the bench must fail on it
mutants=(
  "pwr_recip.sv|partial = {9'h080 + ~|partial = {9'h081 + ~"
  "pwr.sv|f_step <= e_diff\[32\] ? 33'(\$signed(e_diff) >>> shift) : e_diff;|f_step <= 33'(\$signed(e_diff) >>> shift);"
  "bcast.sv|localparam int S_LEAD = RECIP_LAT + 1;|localparam int S_LEAD = RECIP_LAT + 2;"
  "ref_in.sv|wr_mask <= out_count\[pick\]\[6\] ?|wr_mask <= out_count[pick][5] ?"
  "bcast.sv|s2_valid <= s1_valid;|s2_valid <= s_en;"
  "bcast.sv|{jb + 2'd3, pair_word(raw_beat)};|{jb + 2'd3, raw_beat};"
)

# Build the bench from a source tree
build_bench() {
  local tree=$1 dir=$2 files=()
  local file
  for file in "${sources[@]}"; do
    files+=("$tree"/$file)
  done
  mkdir -p "$dir"
  (cd "$root" && verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module top_tb -GLANES="$lanes" --Mdir "$dir/obj" -o top_tb \
    -f sim/kit_models.f "${files[@]}" "$here/top_tb.sv") > "$dir/build.log" 2>&1
}

# Run the bench and require its pass line
run_bench() {
  local dir=$1 log=$2
  shift 2
  "$dir/obj/top_tb" +verilator+rand+reset+"$init" +verilator+seed+"$seed" +seed="$seed" \
    "$@" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"
}

failed=0
built=0
for run in $runs; do
  case $run in
    adapt | fixed | bist)
      if [ "$built" = 0 ]; then
        echo "top: building in $build/bench"
        if ! build_bench "$root" "$build/bench"; then
          echo "top: build failed, see $build/bench/build.log"
          exit 1
        fi
        built=1
      fi
      case $run in
        adapt) arguments=(+blocks="$blocks" +adapt=1) ;;
        fixed) arguments=(+blocks="$blocks" +adapt=0) ;;
        bist) arguments=(+blocks=4 +adapt=1 +bist=1) ;;
      esac
      echo "top: running $run, LANES $lanes, seed $seed"
      if run_bench "$build/bench" "$build/$run.log" "${arguments[@]}"; then
        grep -E "^top_tb: (cycles between|MBIST_STATUS)" "$build/$run.log" || true
        echo "top: $run passed"
      else
        tail -n 5 "$build/$run.log"
        echo "top: $run FAILED, see $build/$run.log"
        failed=1
      fi
      ;;
    mutants)
      number=0
      for mutant in "${mutants[@]}"; do
        number=$((number + 1))
        IFS='|' read -r file text replacement <<< "$mutant"
        tree="$build/mutant$number/tree"
        rm -rf "$tree"
        mkdir -p "$tree"
        cp -r "$root/rtl" "$root/tb" "$tree/"
        sed -i "s|$text|$replacement|" "$tree/rtl/top/$file"
        if cmp -s "$root/rtl/top/$file" "$tree/rtl/top/$file"; then
          echo "top: mutant $number left $file unchanged"
          failed=1
          continue
        fi
        echo "top: mutant $number in $file"
        if ! build_bench "$tree" "$build/mutant$number"; then
          echo "top: mutant $number did not build, see $build/mutant$number/build.log"
          failed=1
        elif run_bench "$build/mutant$number" "$build/mutant$number/run.log" +blocks="$blocks" +adapt=1; then
          echo "top: mutant $number SURVIVED"
          failed=1
        else
          echo "top: mutant $number caught"
        fi
      done
      ;;
    *)
      echo "top: unknown run $run"
      failed=1
      ;;
  esac
done

exit "$failed"
