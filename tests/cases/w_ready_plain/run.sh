#!/bin/bash
# Partition port bench against a link whose sts_w_ready falls in every block
set -euo pipefail
cd "$(dirname "$0")/../../.."

simulator=${SIMULATE:?SIMULATE must hold the simulator command, as tools/README.rst gives it}
: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "w_ready case: lowering sts_w_ready at the end of every J2"
python3 tests/cases/w_ready_plain/lower_always.py rtl/link/link_seq.sv "$work/link_seq.sv"

# Take the partition's sources, with the changed sequencer in place of its own
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/rxlink.json'))['files']))")
{
  echo "-f sim/kit_models.f"
  for file in $files; do
    case $file in
      rtl/link/link_seq.sv) echo "$work/link_seq.sv" ;;
      *) echo "$file" ;;
    esac
  done
  echo "tests/rxlink_ports/rxlink_ports_tb.sv"
} > "$work/files.f"

echo "w_ready case: running the port bench, which must fail"
if $simulator -f "$work/files.f" --top rxlink_ports_tb > "$work/bench.log" 2>&1 \
   && ! grep -q "BENCH FAIL" "$work/bench.log"; then
  tail -5 "$work/bench.log"
  echo "w_ready case: FAIL, the bench passed a link that owes no correction yet lowers sts_w_ready"
  exit 1
fi
grep "ERROR" "$work/bench.log" | head -3
if ! grep -q "sts_w_ready fell in a block without adaptation" "$work/bench.log"; then
  echo "w_ready case: FAIL, the bench failed for another reason"
  exit 1
fi
echo "w_ready case: PASS, the bench refused the link"
