# Hand-off abstract of a level

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_files  # noqa: E402


def find_keepout(layout, layers):
    """The rectangle that the layout blocks on every routing layer, or None."""
    found = {}
    for kind, layer, soft, box in layout.blockages:
        if kind == "LAYER":
            found.setdefault(box, set()).add(layer)
    closed = [box for box, on in found.items() if on >= set(layers)]
    if len(closed) > 1:
        raise view_files.ViewError(f"{len(closed)} rectangles are closed on every layer, and one keep-out is expected")
    return closed[0] if closed else None


def read_taps(path):
    """Supply taps of the sign-off configuration, by net."""
    if not path or not os.path.exists(path):
        return {}
    with open(path, "rb") as file:
        power = tomllib.load(file).get("power", {})
    return {net: [(layer, float(x), float(y)) for layer, x, y in points]
            for net, points in power.get("sources", {}).items()}


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off LEF of a level from its abstract.")
    parser.add_argument("level")
    parser.add_argument("lef", help="abstract of the level")
    parser.add_argument("def_path", metavar="DEF", help="final layout of the level")
    parser.add_argument("out")
    parser.add_argument("--signoff", help="sign-off configuration that holds the supply taps")
    args = parser.parse_args()

    print(f"handoff_lef: {args.level} from {args.lef} and {args.def_path}")
    macros = view_files.read_lef(args.lef)
    if args.level not in macros:
        raise view_files.ViewError(f"{args.lef} holds no macro {args.level}")
    layers = sorted({layer for layer, box in macros[args.level].obstructions})
    layout = view_files.read_def(args.def_path)
    keepout = find_keepout(layout, [layer for layer in layers if layer.startswith(("Metal", "TopMetal"))])
    taps = read_taps(args.signoff)
    with open(args.lef) as file:
        lines = file.read().split("\n")

    # Open the keep-out on every layer of the obstructions
    # The abstract blocks the whole outline, keep-out included, so the chip
    # could not see where its monitor goes.
    out = []
    in_obstructions = False
    cut = 0
    for line in lines:
        if line.strip() == "OBS":
            in_obstructions = True
        elif in_obstructions and line.strip() == "END":
            in_obstructions = False
        match = re.match(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if keepout and in_obstructions and match:
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            parts = view_files.subtract(box, keepout)
            if parts != [box]:
                cut += 1
            out += [f"{match.group(1)}RECT {part[0]:.3f} {part[1]:.3f} {part[2]:.3f} {part[3]:.3f} ;" for part in parts]
            continue
        out.append(line)

    # Name the keep-out and the taps as properties
    definitions = []
    if keepout:
        definitions.append("  MACRO keepout STRING ;")
    if taps:
        definitions.append("  PIN supply_taps STRING ;")
    text = "\n".join(out)
    if definitions:
        block = "PROPERTYDEFINITIONS\n" + "\n".join(definitions) + "\nEND PROPERTYDEFINITIONS\n"
        text, count = re.subn(r"(END UNITS\n)", lambda found: found.group(1) + "\n" + block, text, count=1)
        if count != 1:
            raise view_files.ViewError(f"{args.lef} has no UNITS section to put the properties after")
    if keepout:
        value = " ".join(f"{number:.3f}" for number in keepout)
        text, count = re.subn(r"(\n  SIZE [^\n]*\n)", lambda found: found.group(1) + f'  PROPERTY keepout "{value}" ;\n', text, count=1)
        if count != 1:
            raise view_files.ViewError(f"{args.lef} has no SIZE line for the keep-out property")
    for net, points in taps.items():
        value = ", ".join(f"{layer} {x:.3f} {y:.3f}" for layer, x, y in points)
        pattern = rf"(\n  PIN {re.escape(net)}\n(?:    [^\n]*\n)*?    USE [^\n]*\n)"
        text, count = re.subn(pattern, lambda found: found.group(1) + f'    PROPERTY supply_taps "{value}" ;\n', text, count=1)
        if count != 1:
            raise view_files.ViewError(f"{args.lef} has no supply pin {net} for its taps")
    done = (["keep-out opened"] if keepout else []) + (["supply taps named"] if taps else [])
    header = f"# Hand-off abstract of {args.level}, {', '.join(done) or 'copied'} by scripts/handoff_lef.py\n"
    with open(args.out, "w") as file:
        file.write(header + text)

    if keepout:
        print(f"handoff_lef: keep-out {' '.join(f'{number:.2f}' for number in keepout)} opened, {cut} obstructions cut")
    for net, points in taps.items():
        print(f"handoff_lef: {len(points)} taps named on {net}")
    print(f"handoff_lef: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (view_files.ViewError, OSError) as error:
        print(f"handoff_lef: FAIL, {error}")
        sys.exit(1)
