#!/bin/bash
# Correlation check on made-up slacks
# A sign-off run's folder with ten setup and ten hold endpoints is written
# to a scratch folder. The flow's slacks equal to sign-off's within a few
# picoseconds must pass; slacks 0.12 ns better must fail on the mean, and
# slacks off by +-0.1 ns in turn must fail on the spread.
set -u
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/run/timing/func/slow_1p08V_125C" "$work/run/timing/func/fast_1p32V_m40C"
python3 - "$work" <<'PY'
import sys
work = sys.argv[1]
with open(f"{work}/run/timing/func/slow_1p08V_125C/sta.tsv", "w") as out:
    out.write("sdc\tcreate_clock\t-name\tclk\n")
    for i in range(10):
        out.write(f"slack\tmax\tsetup\t0\t{0.2 + 0.01 * i:.6f}\tu_r{i}/D\tu_s{i}/Q\n")
with open(f"{work}/run/timing/func/fast_1p32V_m40C/sta.tsv", "w") as out:
    for i in range(10):
        out.write(f"slack\tmin\thold\t0\t{0.1 + 0.01 * i:.6f}\tu_r{i}/D\tu_s{i}/Q\n")
for name, shift in (("near", lambda i: 0.003), ("mean", lambda i: 0.12), ("spread", lambda i: 0.1 if i % 2 else -0.1)):
    with open(f"{work}/{name}.tsv", "w") as out:
        for i in range(10):
            out.write(f"max\t{0.2 + 0.01 * i + shift(i):.6f}\tu_r{i}/D\n")
        for i in range(10):
            out.write(f"min\t{0.1 + 0.01 * i:.6f}\tu_r{i}/D\n")
PY
status=0
if python3 scripts/correlation.py case "$work/near.tsv" "$work/run" --worst 10; then
  echo "correlation case: PASS, slacks within 3 ps pass"
else
  echo "correlation case: FAIL, slacks within 3 ps were refused"
  status=1
fi
for name in mean spread; do
  if python3 scripts/correlation.py case "$work/$name.tsv" "$work/run" --worst 10; then
    echo "correlation case: FAIL, the check passed slacks off in their $name"
    status=1
  else
    echo "correlation case: PASS, the check refused slacks off in their $name"
  fi
done
exit $status
