#!/usr/bin/env python3
"""Set the flow's endpoint slacks against a sign-off run's own.

Reads the lines that scripts/correlation.tcl writes (side, slack, endpoint)
and the sign-off run's timing/MODE/CORNER/sta.tsv (its 'slack' rows), takes
the N worst endpoints of sign-off for setup at the slow corner and for hold
at the fast one, and prints the mean, spread and range of flow minus
sign-off. Exits 1 if the mean or the spread (standard deviation) of the
setup difference is over the bound (default 0.05 ns), or if an input is
missing, empty or unparsed.
"""
import argparse
import statistics
import sys


def fail(message):
    print(f"correlation: {message}")
    sys.exit(1)


def read_signoff(path, side, checks):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            fail(f"{path}:{number}: a slack row with {len(fields)} fields")
        if fields[1] != side or fields[2] not in checks:
            continue
        try:
            value = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: slack {fields[4]!r} is no number")
        pin = fields[5]
        found[pin] = min(value, found.get(pin, value))
    if not found:
        fail(f"no {side} slack rows in {path}")
    return found


def read_flow(path):
    found = {"max": {}, "min": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in found:
            fail(f"{path}:{number}: unparsed line {line!r}")
        try:
            found[fields[0]][fields[2]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: slack {fields[1]!r} is no number")
    if not found["max"] or not found["min"]:
        fail(f"{path} lacks setup or hold endpoints")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("flow")
    parser.add_argument("signoff_run", help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--bound", type=float, default=0.05)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    failed = False
    for side, corner, checks in (("max", "slow_1p08V_125C", ("setup",)),
                                 ("min", "fast_1p32V_m40C", ("hold",))):
        signoff = read_signoff(f"{args.signoff_run}/timing/{args.mode}/{corner}/sta.tsv", side, checks)
        worst = sorted(signoff, key=signoff.get)[:args.worst]
        missing = [pin for pin in worst if pin not in flow[side]]
        if missing:
            fail(f"{len(missing)} of sign-off's worst {side} endpoints are not in {args.flow}, such as {missing[0]}")
        differences = [flow[side][pin] - signoff[pin] for pin in worst]
        mean = statistics.mean(differences)
        print(f"correlation: {args.level} {args.mode} {'setup' if side == 'max' else 'hold'} at {corner}, "
              f"{len(worst)} worst endpoints of sign-off: worst {signoff[worst[0]]:+.3f} ns in sign-off, "
              f"{flow[side][worst[0]]:+.3f} ns in the flow; flow minus sign-off mean {mean:+.3f}, "
              f"spread {statistics.pstdev(differences):.3f}, from {min(differences):+.3f} to {max(differences):+.3f} ns")
        spread = statistics.pstdev(differences)
        if side == "max" and (abs(mean) > args.bound or spread > args.bound):
            print(f"correlation: setup difference (mean {mean:+.3f}, spread {spread:.3f} ns) is over the bound of {args.bound:.3f} ns")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
