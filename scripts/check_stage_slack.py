#!/usr/bin/env python3
# Stage slack check

import re
import sys
from pathlib import Path


# Placed setup may miss by 5% of the 8 ns period, since the clock tree and
# the repairs after it still follow.
PLACED_SETUP_FLOOR = -0.40


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_stage_slack.py LEVEL STAGE LOG")
    level, stage, log = sys.argv[1:]

    # Take the last setup and hold figures that the stage printed
    text = Path(log).read_text()
    figures = {}
    for kind in ("max", "min"):
        found = re.findall(rf"^worst slack {kind} (-?[0-9.]+)", text, re.MULTILINE)
        if found:
            figures[kind] = float(found[-1])
    if "max" not in figures:
        sys.exit(f"stage slack: {log} states no setup slack")

    # Fail on a figure under the stage's floor that the pending list does not name
    key = f"{level}_{stage}_slack"
    listed = key in pending_keys("signoff/pending")
    failed = False
    for kind, value in figures.items():
        name = "setup" if kind == "max" else "hold"
        floor = PLACED_SETUP_FLOOR if (stage == "place" and kind == "max") else 0.0
        print(f"stage slack: {level} {stage} {name} {value:+.3f} ns (floor {floor:+.3f} ns)")
        if value < floor and not listed:
            print(f"stage slack: {level} {stage} {name} is under its floor and {key} is not in signoff/pending")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
