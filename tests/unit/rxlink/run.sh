#!/bin/sh
# Receive-link unit testbench
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/rxlink}
simulator=${SIMULATE:?SIMULATE must hold the simulator command, as tools/README.rst gives it}
: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
mkdir -p "$build"

# List the sources after the kit models, packages first
{
  echo "-f $root/sim/kit_models.f"
  echo "$root/rtl/common/xform_pkg.sv"
  for file in "$root"/rtl/common/*.sv "$root"/rtl/link/*.sv; do
    case $file in
      */xform_pkg.sv) ;;
      *) echo "$file" ;;
    esac
  done
  echo "$here/rxlink_model.sv"
  echo "$here/tb_rxlink.sv"
} > "$build/files.f"

# Run the bench, which must pass
echo "rxlink: simulating 12 blocks against the model, then BIST and a reset"
if $simulator -f "$build/files.f" --top tb_rxlink "$@" > "$build/pass.log" 2>&1 \
   && grep -q "^PASS rxlink unit test" "$build/pass.log"; then
  grep "^PASS" "$build/pass.log"
else
  tail -20 "$build/pass.log"
  echo "rxlink: FAIL, see $build/pass.log"
  exit 1
fi

# Run it again with a wrong model, which must fail
echo "rxlink: simulating with a deliberately wrong model"
if $simulator -f "$build/files.f" --top tb_rxlink +break_model "$@" > "$build/break.log" 2>&1; then
  echo "rxlink: FAIL, the bench passed a wrong model, see $build/break.log"
  exit 1
fi
if ! grep -q "FAIL rxlink unit test" "$build/break.log"; then
  tail -20 "$build/break.log"
  echo "rxlink: FAIL, the run with a wrong model ended without its verdict"
  exit 1
fi
echo "rxlink: the wrong model was caught"
echo "1 passed, 0 failed"
