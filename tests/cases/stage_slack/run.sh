#!/bin/bash
# Stage slack check on a bad log
# negative.log ends with a setup slack of -0.050 ns under a key that the
# pending list does not hold, so the check must refuse it.
set -u
cd "$(dirname "$0")/../../.."
echo "stage slack case: a negative setup slack"
if python3 scripts/check_stage_slack.py nolevel nostage tests/cases/stage_slack/negative.log; then
  echo "stage slack case: FAIL, the check passed a negative slack"
  exit 1
fi
echo "stage slack case: PASS, the check refused it"

# A placed layout under the floor of 5% of the period
echo "stage slack case: a placed setup slack of -0.450 ns"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
printf 'worst slack max -0.450\nworst slack min 0.100\n' > "$log"
if python3 scripts/check_stage_slack.py nolevel place "$log"; then
  echo "stage slack case: FAIL, the check passed a placed slack under its floor"
  exit 1
fi
echo "stage slack case: PASS, the check refused it"
