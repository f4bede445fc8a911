#!/bin/bash
# Equivalence of a level's netlist with its RTL
set -euo pipefail

# Words: level, folder of its synthesis, netlist, clocks
level=$1
folder=$2
netlist=$3
clocks=$4

# Work in the real folder with the inputs one folder below, as the checker asks
work=$(realpath "$folder")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$folder/reference.v" "$folder/reference.v.boxes" "$work/in/"
cp "$netlist" "$work/in/netlist.v"
cp -r "$folder/stages" "$work/in/stages"

# Write the job
libraries=$(for library in $SLOW_LIBS; do printf "'%s', " "$library"; done)
names=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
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
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Prove; only exit 0 is a pass
echo "equivalence: $level, $netlist against the RTL"
cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  grep -o 'Verdict: .*' run.log | cut -c1-160
  echo "equivalence: $level passed"
else
  grep -o 'Verdict: .*' run.log | cut -c1-300 || tail -5 run.log
  echo "equivalence: $level failed, see $work/run.log"
  exit 1
fi
