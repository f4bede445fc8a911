#!/usr/bin/env python3
"""Compare an ECO's nets with the released layout's, and write released wiring.

The router moves wires of released nets that it was not asked to route,
to make room for the ECO's own nets. Each net that keeps its released
connections can have its released wiring back:

    eco_restore.py --start RELEASED.def --def NOW.def --nets NETS.txt
                   --released RELEASED.txt [--current CURRENT.txt]
                   [--changed CHANGED.txt]

NETS.txt lists every net that both layouts hold with the same connections
and rule and different wiring. RELEASED.txt holds their released wiring,
and CURRENT.txt their wiring in NOW.def, one command a line for the layout
script to encode (net, path, point, via, rect, end). CHANGED.txt lists
every net of two pins or more in NOW.def whose connections or rule differ
from the released layout's, or that it lacks: the nets that the ECO must
route.

Every construct of the wiring that is not understood stops the script.
"""
import argparse
import re
import sys


def fail(message):
    print(f"eco restore: {message}")
    sys.exit(1)


def sections(text):
    """Start and end offsets of the NETS and SPECIALNETS sections."""
    found = {}
    for name in ("SPECIALNETS", "NETS"):
        start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
        end = re.search(rf"^END {name}\s*$", text, re.M)
        if not start or not end:
            fail(f"the DEF has no {name} section")
        found[name] = (start, end)
    return found


def entries(body):
    """Entries of a NETS section body, each from its dash to its semicolon."""
    items = re.split(r"\n(?=\s*- )", body)
    return [item for item in items if item.strip().startswith("- ")]


def split_entry(entry):
    """Name, connections and properties, and the wiring statement of a net."""
    at = entry.find("+ ROUTED")
    for other in ("+ FIXED", "+ COVER", "+ NOSHIELD"):
        if other in entry:
            fail(f"net {entry.split()[1]} has wiring of the kind {other}, which is not handled")
    head = entry if at < 0 else entry[:at]
    wiring = "" if at < 0 else entry[at + len("+ ROUTED"):]
    wiring = wiring.strip()
    if wiring.endswith(";"):
        wiring = wiring[:-1]
    head = head.strip()
    if head.endswith(";"):
        head = head[:-1]
    return head.split()[1], head, wiring


TOKEN = re.compile(r"\(|\)|[^\s()]+")


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def paths(wiring, name):
    """Paths of a net's wiring as lists of tokens, each starting with its layer."""
    tokens = TOKEN.findall(wiring)
    result = []
    current = []
    for token in tokens:
        if token == "NEW":
            if current:
                result.append(current)
            current = []
        else:
            current.append(token)
    if current:
        result.append(current)
    for path in result:
        if path[0] in ("(", ")"):
            fail(f"net {name}: a path starts without its layer")
    return result


def elements(path, name):
    """Layer, taper and the path's elements: points, vias, rectangles."""
    layer = path[0]
    index = 1
    taper = False
    items = []
    while index < len(path):
        token = path[index]
        if token == "TAPER":
            taper = True
            index += 1
        elif token == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"net {name}: a point of {len(values)} values")
            items.append(("point", values))
            index = close + 1
        elif token == "RECT":
            if path[index + 1] != "(":
                fail(f"net {name}: RECT without its offsets")
            close = path.index(")", index + 1)
            values = [int(value) for value in path[index + 2:close]]
            if len(values) != 4:
                fail(f"net {name}: RECT of {len(values)} values")
            items.append(("rect", values))
            index = close + 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE") or token.startswith("+"):
            fail(f"net {name}: {token} in the wiring is not handled")
        else:
            items.append(("via", token))
            index += 1
    return layer, taper, items


def resolve(values, previous):
    """Point coordinates with * taken from the point before, and its extension."""
    coordinates = []
    for axis in range(2):
        if values[axis] == "*":
            if previous is None:
                fail("a point repeats a coordinate of no point before it")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(values[axis]))
    extension = int(values[2]) if len(values) == 3 else None
    return coordinates[0], coordinates[1], extension


def routes(path):
    """Connections and wiring of every net of a DEF's NETS section."""
    text = open(path).read()
    nets_start, nets_end = sections(text)["NETS"]
    result = {}
    for entry in entries(text[nets_start.end():nets_end.start()]):
        name, head, wiring = split_entry(entry)
        connections = head.split("+", 1)[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)))
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        result[name] = (pins, " ".join(wiring.split()), wiring, rule.group(1) if rule else None)
    return result


def commands(name, wiring, rule):
    """Encoder commands of one net's wiring."""
    lines = [f"net {name}"]
    for path in paths(wiring, name):
        layer, taper, items = elements(path, name)
        lines.append(f"path {layer} {rule if rule and not taper else '-'}")
        previous = None
        for kind, value in items:
            if kind == "point":
                x, y, extension = resolve(value, previous)
                previous = (x, y)
                lines.append(f"point {x} {y}" + ("" if extension is None else f" {extension}"))
            elif kind == "rect":
                lines.append("rect " + " ".join(str(item) for item in value))
            else:
                lines.append(f"via {value}")
    lines.append("end")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--current", help="also write the nets' wiring in NOW.def")
    parser.add_argument("--changed", help="also list the nets whose connections differ from the start layout's, or that it lacks")
    args = parser.parse_args()
    start = routes(args.start)
    now = routes(args.def_path)
    names = sorted(name for name, (pins, flat, _, rule) in now.items()
                   if name in start and start[name][0] == pins and start[name][1] != flat
                   and start[name][1] and flat and start[name][3] == rule)
    released = []
    current = []
    for name in names:
        released += commands(name, start[name][2], start[name][3])
        current += commands(name, now[name][2], now[name][3])
    for path, lines in ((args.nets, names), (args.released, released), (args.current, current)):
        if path is None:
            continue
        with open(path, "w") as file:
            file.write("".join(f"{line}\n" for line in lines))
    print(f"eco restore: {len(names)} nets with the released connections and other wiring; wrote {args.nets}")
    if args.changed:
        changed = sorted(name for name, (pins, flat, _, rule) in now.items()
                         if len(pins) > 1 and (name not in start or start[name][0] != pins or start[name][3] != rule))
        with open(args.changed, "w") as file:
            file.write("".join(f"{name}\n" for name in changed))
        print(f"eco restore: {len(changed)} nets with other connections than the start layout's, or new; wrote {args.changed}")


if __name__ == "__main__":
    main()
