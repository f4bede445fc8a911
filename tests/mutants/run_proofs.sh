#!/usr/bin/env bash
# Proofs for surviving mutants
#
# BUILD_DIR overrides the build folder. A proof that is undecided or does not
# run fails, and so does one that passes on its faulty copy.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/mutants"
build=$(realpath -m "${BUILD_DIR:-$root/build/mutants/proofs}")
mkdir -p "$build"
failed=0

# Change a copy of a source once, or stop
edit_once() {
  local from=$1 to=$2 source=$3 copy=$4
  FROM="$from" TO="$to" perl -0pe 'BEGIN { $n = 0 } $n += s/\Q$ENV{FROM}\E/$ENV{TO}/g; END { exit($n == 1 ? 0 : 3) }' \
    "$source" > "$copy" || {
    echo "proofs: '$from' is not in $source exactly once"
    exit 1
  }
}

# Give every register of the engine a clock enable, tick, in place of the
# partition's clock gate. The proof takes resets at the clock edge.
add_tick() {
  local source=$1 copy=$2
  local blocks
  blocks=$(grep -c "always_ff" "$source")
  perl -0pe 's/(\n  input  logic\s+clk,)/$1\n  input  logic tick,/;
             s/always_ff \@\(posedge clk or negedge rst_n\) begin/always_ff \@(posedge clk) if (!rst_n || tick) begin/g;
             s/always_ff \@\(posedge clk\) begin/always_ff \@(posedge clk) if (tick) begin/g;
             s/(\n(\s*)\.clk(\s*)\(clk\),)/$1\n$2.tick$3(tick),/g' "$source" > "$copy"
  if [ "$(grep -c "if (tick)\|if (!rst_n || tick)" "$copy")" != "$blocks" ] || ! grep -q "input  logic tick," "$copy"; then
    echo "proofs: not every register of $source took the clock enable"
    exit 1
  fi
}

# Write a job with absolute paths, with one source swapped if asked
make_job() {
  local name=$1 job=$2 tick=${3:-} from=${4:-} to=${5:-}
  sed -e "s#^\.\./\.\./#$root/#" -e "s#^@TICK@#$tick#" -e "s#^$name\.sv#$here/$name.sv#" "$here/$name.sby" > "$build/$job.sby"
  if [ -n "$from" ]; then
    sed -i "s#^$root/$from\$#$to#" "$build/$job.sby"
    grep -q "^$to\$" "$build/$job.sby" || {
      echo "proofs: $job does not name $from"
      exit 1
    }
  fi
}

# Run one job and check its verdict
expect() {
  local job=$1 wanted=$2 task=${3:-}
  local name=$job${task:+_$task}
  local verdict
  (cd "$build" && timeout "${PROOF_SECONDS:-1800}" sby -f "$job.sby" $task > "$name.log" 2>&1) || true
  verdict=$(grep -o "DONE ([A-Z]*" "$build/$name.log" | tail -1 | sed 's/DONE (//' || true)
  if [ "$verdict" = "$wanted" ]; then
    echo "proofs: $name ${verdict}, as it should"
  else
    echo "proofs: $name ended ${verdict:-without a verdict}, expected $wanted, see $build/$name.log"
    failed=1
  fi
}

# Mutant 29: a correction starts with its write count at zero
echo "proofs: correction_clear (mutant 29)"
make_job correction_clear correction_clear
expect correction_clear PASS

# Drop the reset of the read pipeline, which the idle check must see
mkdir -p "$build/lost_reset"
edit_once "
      issued <= '0;" "" "$root/rtl/link/wunit_correction.sv" "$build/lost_reset/wunit_correction.sv"
make_job correction_clear correction_clear_bad "" rtl/link/wunit_correction.sv "$build/lost_reset/wunit_correction.sv"
expect correction_clear_bad FAIL

# Mutants 106 and 18: the engine's control outputs do not depend on its
# clock tail
echo "proofs: xform_tail (mutants 106 and 18)"
mkdir -p "$build/tick" "$build/tick_bad"
for file in xform.sv xform_bfly.sv xform_cmul.sv; do
  add_tick "$root/rtl/common/$file" "$build/tick/$file"
  cp "$build/tick/$file" "$build/tick_bad/$file"
done
make_job xform_tail xform_tail "$build/tick"
expect xform_tail PASS

# Let an idle edge move the read address, which the outputs then show
edit_once "      end else begin
        st_rd_en_q <= '0;" "      end else begin
        st_rd_en_q <= '0;
        st_rd_addr_q <= ~st_rd_addr_q;" "$build/tick/xform.sv" "$build/tick_bad/xform.sv"
make_job xform_tail xform_tail_bad "$build/tick_bad"
expect xform_tail_bad FAIL

if [ "$failed" -ne 0 ]; then
  echo "proofs: FAIL"
  exit 1
fi
echo "proofs: PASS"
