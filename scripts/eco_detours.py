#!/usr/bin/env python3
"""Nets that an ECO routed far longer than a reference layout did.

    eco_detours.py --def NOW.def --reference REFERENCE.def --nets NETS.txt
                   --factor F --slack UM --out DETOURS.txt --wiring WIRING.txt

For each net of NETS.txt that both layouts hold with the same connections,
the routed length (the sum of its wire segments' lengths) in NOW.def is
compared with that in REFERENCE.def. DETOURS.txt lists each net longer
than F times its reference length plus UM microns, with both lengths, and
WIRING.txt holds the reference wiring of those nets, one encoder command a
line (net, path, point, via, rect, end), as scripts/eco_restore.py writes
it. Every construct of the wiring that is not understood stops the script.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_restore import commands, elements, fail, paths, resolve, routes  # noqa: E402


def length(name, wiring, units):
    """Routed length of a net's wiring in microns."""
    total = 0
    for path in paths(wiring, name):
        _, _, items = elements(path, name)
        previous = None
        for kind, value in items:
            if kind == "point":
                x, y, _ = resolve(value, previous)
                if previous is not None:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
    return total / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--slack", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wiring", required=True)
    args = parser.parse_args()
    for path in (args.def_path, args.reference):
        with open(path) as file:
            head = file.read(4096)
        if "UNITS DISTANCE MICRONS 1000 ;" not in head:
            fail(f"{path} does not state 1000 database units a micron")
    now = routes(args.def_path)
    reference = routes(args.reference)
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    found = []
    lines = []
    for name in wanted:
        if name not in now:
            fail(f"{args.def_path} holds no net {name}")
        if name not in reference or reference[name][0] != now[name][0] or not reference[name][2] or not now[name][2]:
            continue
        routed = length(name, now[name][2], 1000)
        before = length(name, reference[name][2], 1000)
        if routed > args.factor * before + args.slack:
            found.append(f"{name} {routed:.1f} {before:.1f}")
            lines += commands(name, reference[name][2], reference[name][3])
    with open(args.out, "w") as file:
        file.write("".join(f"{line}\n" for line in found))
    with open(args.wiring, "w") as file:
        file.write("".join(f"{line}\n" for line in lines))
    print(f"eco detours: {len(found)} of {len(wanted)} nets routed longer than {args.factor} times "
          f"the reference and {args.slack} um; wrote {args.out}")


if __name__ == "__main__":
    main()
