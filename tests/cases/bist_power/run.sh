#!/bin/bash
# Partition BIST power on bad reports
# failed_power.json is the report of a partition BIST run whose power check
# failed, so no power figure may reach the top's configuration.
set -u
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run the generator on one report, which it must refuse
expect_refusal() {
  local name=$1 report=$2
  echo "bist power case: $name"
  if python3 scripts/bist_power.py "$report" "$work/power.toml"; then
    echo "bist power case: FAIL, the generator took $name"
    failed=1
  elif [ -e "$work/power.toml" ]; then
    echo "bist power case: FAIL, the generator wrote a file from $name"
    failed=1
  else
    echo "bist power case: PASS, the generator refused it"
  fi
}

expect_refusal "a failed power check" tests/cases/bist_power/failed_power.json
expect_refusal "a missing report" "$work/none.json"
head -c 120 tests/cases/bist_power/failed_power.json > "$work/cut.json"
expect_refusal "a report cut short" "$work/cut.json"
exit $failed
