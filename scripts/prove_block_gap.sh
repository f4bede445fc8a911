#!/bin/bash
# Proof of the block interval flag on the patched register file
set -euo pipefail

if [ $# -ne 1 ] || { [ "$1" != good ] && [ "$1" != bad ]; }; then
  echo "usage: scripts/prove_block_gap.sh good|bad" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
source_dir=$build/block_gap/src/rtl
work=$build/block_gap/proof_$1
rm -rf "$work"
mkdir -p "$work"

# Copy the patched sources, with the property before the register file's end
for file in "$source_dir/common/sync2.sv" "$source_dir/common/rst_sync.sv" "$source_dir/top/regif.sv"; do
  if [ ! -s "$file" ]; then
    echo "proof: $file is missing"
    exit 1
  fi
done
cp "$source_dir/common/sync2.sv" "$source_dir/common/rst_sync.sv" "$work/"
python3 - "$source_dir/top/regif.sv" "$root/eco/block_gap/proof/gap_passed.svh" "$work/regif.sv" "$1" <<'PYTHON'
import sys

source, check, target, kind = sys.argv[1:]
text = open(source).read()
end = text.rindex("endmodule")
text = text[:end] + open(check).read() + "\n" + text[end:]
if kind == "bad":
    # Drop the clear from the flag's update at a start
    wrong = "gap_passed <= gap_clear || (!gap_record && gap_max == '0);"
    if wrong not in text:
        sys.exit("proof: the flag's update at a start is not in " + source)
    text = text.replace(wrong, "gap_passed <= !gap_record && gap_max == '0;")
open(target, "w").write(text)
PYTHON
cp "$root/eco/block_gap/proof/block_gap.sby" "$work/"

# Run the proof
echo "proof: gap_passed tracks gap_count > gap_max ($1 register file), log in $work/sby.log"
status=0
(cd "$work" && sby -f block_gap.sby > sby.log 2>&1) || status=$?
grep -E 'summary|DONE' "$work/sby.log" | sed 's/^/proof: /' || true
if [ "$1" = good ]; then
  if [ "$status" -eq 0 ] && grep -q 'DONE (PASS' "$work/sby.log"; then
    echo "proof: PASS"
    exit 0
  fi
  echo "proof: FAIL (exit $status)"
  exit 1
fi
# A refutation or an induction step that fails on the property is a catch
if ! grep -q 'DONE (PASS' "$work/sby.log" && grep -q 'failed assertion regif.gap_passed_tracks' "$work/sby.log"; then
  echo "proof: the faulty register file is not proved, as it must not be"
  exit 0
fi
echo "proof: FAIL, the faulty register file was not refuted (exit $status)"
exit 1
