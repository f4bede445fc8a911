#!/bin/bash
# Route overflow check on made-up routing logs
# The top's settings allow no overflow. A log whose global route ends
# clean must pass; one whose final table totals 12 tracks, one whose update
# behind repair leaves edges over capacity, and one with no congestion
# table at all must fail.
set -u
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
table() {
  printf '[INFO GRT-0096] Final congestion report:\n'
  printf 'Layer         Resource        Demand        Usage (%%)    Max H / Max V / Total Congestion\n'
  printf -- '---------------------------------------------------------------------------------------\n'
  printf 'Metal2          312071         49700           15.93%%             0 /  0 /  0\n'
  printf -- '---------------------------------------------------------------------------------------\n'
  printf 'Total          2067910        519038           25.10%%             %s /  %s / %s\n' "$1" "$2" "$3"
}
table 0 0 0 > "$work/clean.log"
table 1 2 12 > "$work/table.log"
{ table 0 0 0; printf '[INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.\n'; } > "$work/update.log"
printf '[INFO GRT-0014] Routed nets: 46080\n' > "$work/none.log"
status=0
if python3 scripts/check_route_overflow.py tormentil "$work/clean.log"; then
  echo "route overflow case: PASS, a clean global route passes"
else
  echo "route overflow case: FAIL, a clean global route was refused"
  status=1
fi
for name in table update none; do
  if python3 scripts/check_route_overflow.py tormentil "$work/$name.log"; then
    echo "route overflow case: FAIL, the check passed the $name log"
    status=1
  else
    echo "route overflow case: PASS, the check refused the $name log"
  fi
done
exit $status
