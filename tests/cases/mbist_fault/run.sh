#!/usr/bin/env bash
# Memory BIST defect test
#
# BUILD_DIR and THREADS override the defaults below, and MBIST_RTL runs the
# cases on another copy of the BIST engine.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/cases/mbist_fault"
build=${BUILD_DIR:-$root/build/cases/mbist_fault}
threads=${THREADS:-2}
mkdir -p "$build"

rtl=(
  "${MBIST_RTL:-$root/rtl/common/mbist.sv}"
  "$root/rtl/common/sram_sp512x64.sv"
  "$root/rtl/common/sram_tp256x32.sv"
)

# Build one bench on the PDK models and one on the defective models
echo "mbist_fault: building on the PDK SRAM models"
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -f "$root/sim/kit_models.f" --top-module mbist_fault_tb \
  --Mdir "$build/kit" -o tb "${rtl[@]}" "$here/mbist_fault_tb.sv" > "$build/kit.log" 2>&1 || {
  echo "mbist_fault: build failed, see $build/kit.log"
  exit 1
}

echo "mbist_fault: building on the defective SRAM models"
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module mbist_fault_tb --Mdir "$build/faulty" -o tb \
  "$here/faulty_sp512x64.sv" "$here/faulty_tp256x32.sv" \
  "${rtl[@]}" "$here/mbist_fault_tb.sv" > "$build/faulty.log" 2>&1 || {
  echo "mbist_fault: build failed, see $build/faulty.log"
  exit 1
}

# Run one case and check its verdict
failed=0
run_case() {
  local name=$1 bench=$2
  shift 2
  echo "mbist_fault: case $name"
  if "$build/$bench/tb" "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS mbist_fault" "$build/$name.log"; then
    grep "done after" "$build/$name.log"
  else
    echo "mbist_fault: case $name FAILED, see $build/$name.log"
    failed=1
  fi
}

run_case kit_good kit +expect=0
run_case model_good faulty +expect=0
run_case sp0_bit13_high faulty +fault=mbist_fault_tb.u_sp0.u_macro +fault_addr=77 +fault_bit=13 +fault_value=1 +expect=01
run_case sp1_bit63_low faulty +fault=mbist_fault_tb.u_sp1.u_macro +fault_addr=511 +fault_bit=63 +fault_value=0 +expect=02
run_case tp0_bit0_low faulty "+fault=mbist_fault_tb.g_tp[0].u_tp.u_macro" +fault_addr=0 +fault_bit=0 +fault_value=0 +expect=04
run_case tp1_bit31_high faulty "+fault=mbist_fault_tb.g_tp[1].u_tp.u_macro" +fault_addr=255 +fault_bit=31 +fault_value=1 +expect=08
run_case tp2_bit7_high faulty "+fault=mbist_fault_tb.g_tp[2].u_tp.u_macro" +fault_addr=128 +fault_bit=7 +fault_value=1 +expect=10
run_case tp3_bit20_low faulty "+fault=mbist_fault_tb.g_tp[3].u_tp.u_macro" +fault_addr=3 +fault_bit=20 +fault_value=0 +expect=20
run_case tp1_port_a_read faulty "+fault=mbist_fault_tb.g_tp[1].u_tp.u_macro" +fault_port=1 +fault_addr=200 +fault_bit=5 +fault_value=1 +expect=08
run_case tp2_port_b_read faulty "+fault=mbist_fault_tb.g_tp[2].u_tp.u_macro" +fault_port=2 +fault_addr=9 +fault_bit=30 +fault_value=0 +expect=10

# A wrong expectation must fail, or the cases above prove nothing
echo "mbist_fault: case expect_wrong (must fail)"
if "$build/faulty/tb" +fault=mbist_fault_tb.u_sp0.u_macro +expect=0 > "$build/expect_wrong.log" 2>&1 \
  && grep -q "^PASS mbist_fault" "$build/expect_wrong.log"; then
  echo "mbist_fault: case expect_wrong passed, so the check is blind"
  failed=1
else
  echo "mbist_fault: case expect_wrong failed as it should"
fi

if [ "$failed" -ne 0 ]; then
  echo "mbist_fault: FAIL"
  exit 1
fi
echo "mbist_fault: PASS"
