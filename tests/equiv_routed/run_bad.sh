#!/bin/bash
# Routed equivalence on a netlist with one gate changed
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
netlist=${1:-$build/rxlink/views/rxlink.v}
prove=${EQUIVALENCE:-$root/tools/equiv.sh}
work=$(realpath -m "$build/verify/equiv_bad")
rm -rf "$work"
mkdir -p "$work/rxlink"
cp -r "$build/rxlink/stages" "$work/rxlink/stages"

# Turn the buffer that drives out_tvalid into an inverter
python3 - "$netlist" "$work/bad.v" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
driver = re.compile(r"^(\s*)sg13g2_buf_(\d+)(\s+\S+\s*\([^;]*?)\.X\(out_tvalid\)", re.M | re.S)
match = driver.search(text)
if match is None:
    sys.exit("equiv_bad: no buffer drives out_tvalid in %s" % source)
changed = "%ssg13g2_inv_%s%s.Y(out_tvalid)" % match.groups()
open(target, "w").write(text[:match.start()] + changed + text[match.end():])
print("equiv_bad: out_tvalid now driven by sg13g2_inv_%s%s" % (match.group(2), match.group(3).split("(")[0].rstrip()))
PYTHON

# The proof must fail on a difference at that port, not for another reason
echo "equiv_bad: proving the changed netlist"
if "$prove" rxlink "$work/rxlink" "$work/bad.v" clk routed > "$work/bad.log" 2>&1; then
  echo "equiv_bad: the changed netlist passed, so the check is blind"
  echo "equiv_bad: FAIL"
  exit 1
elif grep -q 'first difference at out_tvalid' "$work/bad.log" && grep -q 'differs from the RTL' "$work/bad.log"; then
  grep -E 'first difference|differs' "$work/bad.log"
  echo "equiv_bad: PASS"
else
  tail -n 5 "$work/bad.log"
  echo "equiv_bad: the proof failed for another reason, see $work/bad.log"
  echo "equiv_bad: FAIL"
  exit 1
fi
