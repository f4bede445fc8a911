#!/bin/bash
# Router session on a Tcl script
set -uo pipefail

# Words: script, log
laypnr -exit -no_splash -threads "${THREADS:-2}" -log "$2" "$1"
status=$?

# Show the router's own errors on the terminal
if [ "$status" -ne 0 ]; then
  grep -E '^\[ERROR|^Error' "$2" | sed 's/^/router: /' >&2
fi
exit "$status"
