#!/usr/bin/env bash
# Memory BIST mutants against the defect case
#
# BUILD_DIR overrides the build folder. Mutants 25 and 102 change only what
# a stuck cell shows, so the defect case must fail on each copy of the
# engine and pass on the released one.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/mutants/mbist}")
case_script="$root/tests/cases/mbist_fault/run.sh"
mkdir -p "$build"

# Apply one textual change to a copy, exactly once
mutate() {
  local name=$1 from=$2 to=$3
  local copy="$build/$name/mbist.sv"
  mkdir -p "$build/$name"
  FROM="$from" TO="$to" perl -0pe 'BEGIN { $n = 0 } $n += s/\Q$ENV{FROM}\E/$ENV{TO}/g; END { exit($n == 1 ? 0 : 3) }' \
    "$root/rtl/common/mbist.sv" > "$copy" || {
    echo "mbist mutants: $name does not match the engine's source exactly once"
    exit 1
  }
  echo "$copy"
}

failed=0

# Run the released engine, which must pass
echo "mbist mutants: released engine"
if BUILD_DIR="$build/released/case" "$case_script" > "$build/released.log" 2>&1; then
  echo "mbist mutants: released engine passes the defect case"
else
  echo "mbist mutants: released engine fails the defect case, see $build/released.log"
  failed=1
fi

# Run each mutant, which must fail
run_mutant() {
  local name=$1 copy=$2
  echo "mbist mutants: $name"
  if MBIST_RTL="$copy" BUILD_DIR="$build/$name/case" "$case_script" > "$build/$name.log" 2>&1; then
    echo "mbist mutants: $name passes the defect case, so the case does not catch it"
    failed=1
  elif grep -q "^mbist_fault: FAIL" "$build/$name.log" && ! grep -q "build failed" "$build/$name.log"; then
    grep "FAILED" "$build/$name.log" | sed 's/^/  /'
    echo "mbist mutants: $name caught"
  else
    echo "mbist mutants: $name did not run to a verdict, see $build/$name.log"
    failed=1
  fi
}

# Mutant 25 ends the two-port test at its first paired step
copy=$(mutate m25 "tp_second <= 1'b1;" "tp_second <= 1'b1;
        tp_busy <= 1'b0;")
run_mutant m25 "$copy"

# Mutant 102 reads only in the last element of the two-port test
copy=$(mutate m102 "(tp_paired && !tp_second);" "(tp_paired && 1'b0);")
run_mutant m102 "$copy"

if [ "$failed" -ne 0 ]; then
  echo "mbist mutants: FAIL"
  exit 1
fi
echo "mbist mutants: PASS"
