#!/bin/bash
# Netlist simulation in four states
set -euo pipefail

# Words: file list, bench top, seed, log, then plusargs
files=$1
top=$2
seed=$3
log=$4
shift 4

# Run the cells without their specify blocks, from X
poppy sim -nospecify --threads "${THREADS:-2}" -f "$files" --top "$top" --seed "$seed" "$@" > "$log" 2>&1
