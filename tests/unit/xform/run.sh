#!/usr/bin/env bash
# Transform engine unit test

set -euo pipefail

# Settings, each open to the environment
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/xform}
seed=${SEED:-1}
jobs=${JOBS:-60}
threads=${THREADS:-2}

# Configurations as LANES:TOP
configs=${*:-"3:1 3:0 1:1 1:0"}

sources=(
  "$root/rtl/common/xform_pkg.sv"
  "$root/rtl/common/xform_twiddle.sv"
  "$root/rtl/common/xform_agen.sv"
  "$root/rtl/common/xform_bfly.sv"
  "$root/rtl/common/xform_cmul.sv"
  "$root/rtl/common/xform.sv"
  "$root/tests/unit/xform/xform_tb.sv"
)

failed=0
for config in $configs; do
  lanes=${config%%:*}
  top=${config##*:}
  dir="$build/lanes${lanes}_top${top}"
  mkdir -p "$dir"

  # Build the bench
  echo "xform: building LANES=$lanes TOP=$top in $dir"
  verilator --binary --timing --assert -j "$threads" -Wno-fatal \
    --top-module xform_tb -GLANES="$lanes" -GTOP="$top" \
    --Mdir "$dir/obj" -o xform_tb "${sources[@]}" > "$dir/build.log" 2>&1 || {
    echo "xform: build failed, see $dir/build.log"
    failed=1
    continue
  }

  # Run it and require the pass line
  echo "xform: running LANES=$lanes TOP=$top, seed $seed, $jobs random jobs"
  if "$dir/obj/xform_tb" +verilator+seed+"$seed" +jobs="$jobs" | tee "$dir/run.log" \
      && grep -q "^PASS xform_tb LANES $lanes TOP $top" "$dir/run.log"; then
    echo "xform: LANES=$lanes TOP=$top passed"
  else
    echo "xform: LANES=$lanes TOP=$top FAILED"
    failed=1
  fi

  # Tell the engine every stage 0 butterfly is ready, which the paced check must catch
  echo "xform: running LANES=$lanes TOP=$top with the stage 0 limit ignored, which must fail"
  if "$dir/obj/xform_tb" +verilator+seed+"$seed" +jobs=0 +stream_unlimited > "$dir/unlimited.log" 2>&1; then
    echo "xform: LANES=$lanes TOP=$top passed with the stage 0 limit ignored, see $dir/unlimited.log"
    failed=1
  elif grep -q "stage 0 butterfly .* read with" "$dir/unlimited.log"; then
    echo "xform: LANES=$lanes TOP=$top caught the ignored limit"
  else
    echo "xform: LANES=$lanes TOP=$top failed without the paced check, see $dir/unlimited.log"
    failed=1
  fi
done

exit "$failed"
