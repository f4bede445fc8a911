#!/usr/bin/env python3
"""Nets whose coupling to late nets is large, from a SPEF.

    eco_coupling.py --spef LAYOUT.spef --victims LATE.txt --candidates ROUTED.txt
                    --min FF --out AGGRESSORS.txt

LATE.txt names the nets of the late paths, ROUTED.txt the nets that an
ECO routed; AGGRESSORS.txt gets each net of ROUTED.txt, not itself in
LATE.txt, whose coupling capacitance to one net of LATE.txt is at least
FF femtofarads, with that figure. The capacitance unit is the SPEF's own,
scaled by its C_UNIT. A coupling node that names neither a net's node nor
a pin of a listed connection stops the script.
"""
import argparse
import collections
import re
import sys


def fail(message):
    print(f"eco coupling: {message}")
    sys.exit(1)


def names(path):
    return {line.strip() for line in open(path) if line.strip()}


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--victims", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--min", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    victims = {unescape(name) for name in names(args.victims)}
    candidates = {unescape(name): name for name in names(args.candidates)}

    # First pass: name map, capacitance unit, and the net of each pin
    ids = {}
    pin_net = {}
    unit = None
    net = None
    section = None
    with open(args.spef) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if scale is None:
                    fail(f"capacitance unit {words[2]} is not read")
                unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                net = line.split()[1]
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "map":
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    ids["*" + match.group(1)] = unescape(match.group(2))
                elif line.strip() and not line.startswith("*"):
                    continue
                else:
                    section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                pin_net[line.split()[1]] = net
    if unit is None:
        fail("the SPEF states no C_UNIT")

    def net_of(node):
        head, _, tail = node.partition(":")
        if tail.isdigit() or not tail:
            return ids.get(head, head)
        if node in pin_net:
            return ids.get(pin_net[node], pin_net[node])
        fail(f"node {node} is neither a net's node nor a listed pin")

    # Second pass: coupling capacitances between two nets
    pairs = collections.defaultdict(float)
    section = None
    with open(args.spef) as file:
        for line in file:
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*"):
                section = None
                continue
            if section == "cap":
                words = line.split()
                if len(words) == 4:
                    a, b = net_of(words[1]), net_of(words[2])
                    if a in victims and b in candidates and b not in victims:
                        pairs[(b, a)] += float(words[3]) * unit
                    elif b in victims and a in candidates and a not in victims:
                        pairs[(a, b)] += float(words[3]) * unit
    found = {}
    for (aggressor, victim), value in pairs.items():
        if value >= args.min and value > found.get(aggressor, (0.0, ""))[0]:
            found[aggressor] = (value, victim)
    with open(args.out, "w") as file:
        for aggressor, (value, victim) in sorted(found.items(), key=lambda item: -item[1][0]):
            file.write(f"{candidates[aggressor]} {value:.2f} {victim}\n")
    print(f"eco coupling: {len(found)} routed nets couple {args.min} fF or more to one of {len(victims)} late nets; wrote {args.out}")


if __name__ == "__main__":
    main()
