#!/usr/bin/env python3
"""Hold a routing stage's global routes to the level's overflow rule.

Reads the routing stage's log: every final congestion table of global
routing (its Total line) and every note of edges left over capacity
(GRT-9010), which the incremental update after repair prints when it ends
with overflow. The level's settings (flow/settings/LEVEL.tcl) say
'set route_overflow none' or 'set route_overflow accepted'. With none,
any overflow fails; with accepted, the figures are printed. A log with no
congestion table, or a settings file without the rule, fails too.
An overflow that the rule forbids passes only while signoff/pending lists
NAME_route_overflow, NAME being the level unless a third word gives it.
"""
import re
import sys


def fail(message):
    print(f"route overflow: {message}")
    sys.exit(1)


def pending_keys(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return {line.split()[0] for line in lines if line.strip() and not line.lstrip().startswith("#")}


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: check_route_overflow.py LEVEL ROUTE_LOG [NAME]")
    level, log = sys.argv[1:3]
    name = sys.argv[3] if len(sys.argv) == 4 else level
    try:
        settings = open(f"flow/settings/{level}.tcl").read()
    except OSError as error:
        fail(f"cannot read the settings of {level}: {error}")
    rule = re.findall(r"^set route_overflow (\S+)$", settings, re.M)
    if len(rule) != 1 or rule[0] not in ("none", "accepted"):
        fail(f"flow/settings/{level}.tcl must set route_overflow once, to none or accepted")
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error}")

    tables = []
    left = []
    in_table = False
    for line in lines:
        if "GRT-0096" in line:
            in_table = True
            continue
        if in_table and line.startswith("Total"):
            match = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                fail(f"unparsed congestion total in {log}: {line!r}")
            tables.append(int(match.group(3)))
            in_table = False
        if "GRT-9010" in line:
            match = re.search(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
            if not match:
                fail(f"unparsed overflow note in {log}: {line!r}")
            left.append(int(match.group(2)))
    if not tables:
        fail(f"{log} holds no final congestion report of global routing")

    figures = f"global route overflow {tables[-1]} tracks at its end, {left[-1] if left else 0} after the update behind repair"
    if rule[0] == "accepted":
        print(f"route overflow: {level} {figures}; accepted by the level's settings")
        return
    if any(tables) or any(left):
        key = f"{name}_route_overflow"
        if key in pending_keys("signoff/pending"):
            print(f"route overflow: {name} {figures}; the level's settings allow none, and {key} is in signoff/pending")
            return
        fail(f"{name} {figures}; the level's settings allow none")
    print(f"route overflow: {level} {figures}")


if __name__ == "__main__":
    main()
