#!/bin/bash
# Equivalence of a level's netlist with its RTL
set -euo pipefail

# Words: level, folder of its synthesis, netlist, clocks, and "routed" for a netlist with scan
level=$1
folder=$2
netlist=$3
clocks=$4
stage=${5:-synthesized}
if [ "$stage" != synthesized ] && [ "$stage" != routed ]; then
  echo "equivalence: no stage $stage, only synthesized or routed" >&2
  exit 2
fi
if [ ! -s "$netlist" ]; then
  echo "equivalence: $level, $netlist is missing"
  exit 1
fi

# Work in the real folder with the inputs one folder below, as the checker asks
if [ "$stage" = routed ]; then
  work=$(realpath "$folder")/equiv_routed
else
  work=$(realpath "$folder")/equiv
fi
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$folder/stages" "$work/in/stages"
libraries=$(for library in $SLOW_LIBS; do printf "'%s', " "$library"; done)
names=$(for clock in $clocks; do printf "'%s', " "$clock"; done)

if [ "$stage" = synthesized ]; then
  cp "$folder/reference.v" "$folder/reference.v.boxes" "$work/in/"
  cp "$netlist" "$work/in/netlist.v"
else
  # Write the reference without scan_out, which the RTL ties low and the chains drive
  echo "equivalence: $level reference without scan_out"
  gatesyn ref --top "$level" $(for library in $SLOW_LIBS; do echo "--lib $library"; done) \
    $(for box in ${BLACKBOXES:-}; do echo "--blackbox $box"; done) \
    --remove-port scan_out --findings "$work/reference.findings" -o "$work/in/reference.v" \
    $RTL_FILES > "$work/reference.log" 2>&1 || {
    tail -5 "$work/reference.log"
    echo "equivalence: $level failed to write the reference, see $work/reference.log"
    exit 1
  }

  # Copy the netlist with scan_out made an inner wire
  python3 - "$netlist" "$work/in/netlist.v" "$level" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if header is None:
    sys.exit("equivalence: no module %s in %s" % (top, source))
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equivalence: module %s of %s has no port scan_out" % (top, source))
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[[^]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("equivalence: no output declaration of scan_out in %s" % source)
open(target, "w").write(text)
PYTHON
  echo "equivalence: $level netlist copied without scan_out"
fi

# Write the job
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${names%, }]
control_rule: off
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Hold scan shift off in the routed netlist, as the RTL has no chains
if [ "$stage" = routed ]; then
  echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# Prove; only exit 0 is a pass, 1 is a difference and the rest is no answer
echo "equivalence: $level, $stage netlist $netlist against the RTL"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -o 'Verdict: .*' run.log | cut -c1-400 || tail -5 run.log
if [ "$status" -eq 0 ]; then
  echo "equivalence: $level $stage passed in $seconds s"
  exit 0
fi
if [ "$status" -eq 1 ]; then
  grep -o 'Found difference for PO: [^ ]*' run.log | head -n 3 | sed 's/.*: /equivalence: first difference at /' || true
  echo "equivalence: $level $stage differs from the RTL in $seconds s, see $work/run.log"
else
  echo "equivalence: $level $stage gave no proof (exit $status) in $seconds s, see $work/run.log"
fi
exit 1
