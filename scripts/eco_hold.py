#!/usr/bin/env python3
"""Hold the routed nets of a layout while an ECO routes its open nets.

The router moves wires of nets that it was not asked to route, so an ECO
that routes its changed nets on the released layout also reroutes their
neighbours. This script lets the router see the released wires only as
fixed shapes:

    eco_hold.py hold --def LAYOUT.def --start START.def --lef TECH.lef CELLS.lef...
                     --out HELD.def --open OPEN.txt
        writes a copy of the layout in which every net with wiring is a
        special net whose shapes are the same rectangles and vias, and
        lists the nets left to route (no wiring, two pins or more). A net
        whose wires on Metal1 or Metal2, or whose vias onto them, come
        within 0.15 um of another net's signal pin on a cell that the start
        layout lacks (or holds with another cell or place) shuts in that
        pin: it is not held but listed to route again, and the calling
        script takes up its wiring. --free names more cells to treat so,
        such as those whose pins the router found walled in on an earlier
        try, and --clear boxes in which no net with a shape is held, such
        as those round the faults that an earlier try left. The held wires
        of a net with a non-default rule are drawn wider by the rule's
        spacing over the default on Metal3 and above, so that the router
        keeps that spacing from them; --shield names nets whose held wires
        are drawn one track wider on each side besides, so that the tracks
        beside them stay free of the nets routed.

    eco_hold.py take --def ROUTED.def --held HELD.def --open OPEN.txt --out ROUTES.txt
        reads the routed copy, fails if the router added cells to it, and
        writes the wiring of the listed nets as one command a line, for the
        layout script to encode into the real layout (net, path, point,
        via, rect, end)

A regular wire's end extends half its width past its point unless the
point gives its extension; a special wire's does not, so each converted
point states its extension. Every construct of the wiring that is not
understood stops the script.
"""
import argparse
import re
import sys


def fail(message):
    print(f"eco hold: {message}")
    sys.exit(1)


def read_sizes(paths):
    """Size of each macro, and the rectangles of its signal pins, in units of 1 nm."""
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        supply = False
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = []
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3].rstrip(";")) * 1000))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    supply = False
                elif pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    supply = True
                elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif pin and not supply and len(words) >= 5 and words[0] == "RECT":
                    pins[macro].append((pin, tuple(round(float(item.rstrip(";")) * 1000) for item in words[1:5])))
    return sizes, pins


def components(text):
    """Master and place of every component of a DEF."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("the DEF has no COMPONENTS section")
    result = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        result[match.group(1)] = (match.group(2), place.groups() if place else None)
    return result


MARGIN = 150
BIN = 20000
PIN_LAYERS = ("Metal1", "Metal2")


def new_cell_boxes(text, start_path, lef, free):
    """Signal pins of the cells that the start lacks, and of the cells named
    in free, grown by MARGIN and binned."""
    sizes, pins = lef
    now = components(text)
    start = components(open(start_path).read())
    for name in free:
        if name not in now:
            fail(f"cell {name}, whose pins are to be freed, is not in the layout")
    bins = {}
    count = 0
    for name, (master, place) in now.items():
        if name not in free and (start.get(name) == (master, place) or place is None
                                 or re.match(r"sg13g2_(fill|decap)", master)):
            continue
        if master not in sizes:
            fail(f"no size for {master} ({name})")
        x, y, orient = int(place[0]), int(place[1]), place[2]
        width, height = sizes[master]
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"{name} is placed {orient}, which is not handled")
        count += 1
        for pin, (rx1, ry1, rx2, ry2) in pins.get(master, []):
            if orient in ("S", "FN"):
                rx1, rx2 = width - rx2, width - rx1
            if orient in ("S", "FS"):
                ry1, ry2 = height - ry2, height - ry1
            box = (x + rx1 - MARGIN, y + ry1 - MARGIN, x + rx2 + MARGIN, y + ry2 + MARGIN, name, pin)
            for bx in range(box[0] // BIN, box[2] // BIN + 1):
                for by in range(box[1] // BIN, box[3] // BIN + 1):
                    bins.setdefault((bx, by), []).append(box)
    return bins, count


def over_new_cell(shapes, bins, own):
    """Whether a shape on a pin layer overlaps the grown box of a new cell's
    pin that is not one of the net's own pins."""
    for x1, y1, x2, y2 in shapes:
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                for box in bins.get((bx, by), ()):
                    if x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2 and box[4:] not in own:
                        return True
    return False


def pin_layer_shapes(statements, via_layers):
    """Rectangles of converted wiring on Metal1 and Metal2, with vias as squares of 300."""
    shapes = []
    for statement in statements:
        if isinstance(statement, tuple):
            _, layer, x1, y1, x2, y2, _, _ = statement
            if layer in PIN_LAYERS:
                shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue
        words = statement.replace("(", " ").replace(")", " ").split()
        layer = words[0]
        if len(words) == 5:
            # a via: layer 0 x y name
            x, y = int(words[2]), int(words[3])
            if layer in PIN_LAYERS or any(item in PIN_LAYERS for item in via_layers.get(words[4], ())):
                shapes.append((x - 150, y - 150, x + 150, y + 150))
            continue
        if layer not in PIN_LAYERS:
            continue
        width = int(words[1])
        x1, y1, e1, x2, y2, e2 = (int(item) for item in words[2:8])
        half = width // 2
        if y1 == y2:
            shapes.append((min(x1, x2) - (e1 if x1 <= x2 else e2), y1 - half, max(x1, x2) + (e2 if x1 <= x2 else e1), y1 + half))
        else:
            shapes.append((x1 - half, min(y1, y2) - (e1 if y1 <= y2 else e2), x1 + half, max(y1, y2) + (e2 if y1 <= y2 else e1)))
    return shapes


def all_shapes(statements):
    """Bounding boxes of every converted statement, vias as squares of 300."""
    shapes = []
    for statement in statements:
        if isinstance(statement, tuple):
            _, _, x1, y1, x2, y2, _, _ = statement
            shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) == 5:
            x, y = int(words[2]), int(words[3])
            shapes.append((x - 150, y - 150, x + 150, y + 150))
            continue
        x1, y1, _, x2, y2, _ = (int(item) for item in words[2:8])
        shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def in_boxes(shapes, boxes):
    """Whether a shape meets one of the boxes."""
    for x1, y1, x2, y2 in shapes:
        for bx1, by1, bx2, by2 in boxes:
            if x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2:
                return True
    return False


def read_lef(path):
    """Default widths of routing layers, and the metal layers of each via."""
    widths = {}
    via_layers = {}
    layer = None
    kind = None
    via = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                kind = None
            elif words[0] == "TYPE" and layer:
                kind = words[1].rstrip(";")
            elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "WIDTH" and len(words) >= 3 and layer and kind == "ROUTING" and layer in widths \
                    and layer not in SPACINGS and float(words[1]) == 0.0:
                # First row of a SPACINGTABLE: the spacing of the narrowest wires
                SPACINGS[layer] = round(float(words[2].rstrip(";")) * 1000)
            elif words[0] == "SPACING" and layer and kind == "ROUTING" and layer not in SPACINGS:
                SPACINGS[layer] = round(float(words[1].rstrip(";")) * 1000)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = []
                layer = None
            elif words[0] == "LAYER" and via is not None:
                via_layers[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    if not widths:
        fail(f"{path} gives no routing layer widths")
    return widths, via_layers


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


# Default spacing of each routing layer, in units of 1 nm, from the LEF
SPACINGS = {}

# Layers on which a net of a non-default rule is drawn wider by the rule's
# spacing over the default, so that the router keeps the rule's spacing
# from it; below them a wider wire would wall in the cells' pins
RULE_SPACING_LAYERS = ("Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# Layers on which a shielded net's held wires are drawn wider, by one track
# pitch on each side, in units of 1 nm
SHIELD_PITCH = {"Metal3": 420, "Metal4": 480, "Metal5": 420}


def special_wiring(name, wiring, widths, via_layers, rule_widths, shield=False, rule_spacings=None):
    """Special wiring statements for a regular net's wiring.

    A shielded net's segments on the layers of SHIELD_PITCH are drawn
    wider by one pitch on each side, so that the router leaves the tracks
    beside them free of the nets that it routes."""
    statements = []
    for path in paths(wiring, name):
        layer, taper, items = elements(path, name)
        previous = None
        for kind, value in items:
            if layer not in widths:
                fail(f"net {name}: no width for layer {layer}")
            width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
            half = width // 2
            if kind == "point":
                x, y, extension = resolve(value, previous)
                point = (x, y, half if extension is None else extension)
                if previous is not None:
                    x0, y0, e0 = previous
                    if x0 != x and y0 != y:
                        fail(f"net {name}: a diagonal segment")
                    drawn = width
                    if rule_spacings and not taper and layer in rule_spacings and layer in RULE_SPACING_LAYERS:
                        if layer not in SPACINGS:
                            fail(f"net {name}: the LEF gives layer {layer} no spacing")
                        drawn += 2 * max(0, rule_spacings[layer] - SPACINGS[layer])
                    if shield and layer in SHIELD_PITCH:
                        drawn += 2 * SHIELD_PITCH[layer]
                    statements.append(f"{layer} {drawn} ( {x0} {y0} {e0} ) ( {x} {y} {point[2]} )")
                previous = point
            elif kind == "rect":
                if previous is None:
                    fail(f"net {name}: RECT before any point")
                x, y, _ = previous
                dx1, dy1, dx2, dy2 = value
                statements.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2, x, y))
            else:
                if previous is None:
                    fail(f"net {name}: via {value} before any point")
                if value not in via_layers:
                    fail(f"net {name}: via {value} is in neither the LEF nor the DEF")
                metals = [item for item in via_layers[value] if item in widths]
                if layer not in metals or len(metals) != 2:
                    fail(f"net {name}: via {value} does not join layer {layer}")
                x, y, _ = previous
                statements.append(f"{layer} 0 ( {x} {y} ) {value}")
                layer = metals[1] if metals[0] == layer else metals[0]
                previous = (x, y, widths[layer] // 2)
    return statements


def hold(args):
    widths, via_layers = read_lef(args.lef[0])
    text = open(args.def_path).read()
    free = set()
    if args.free:
        free = {line.strip() for line in open(args.free) if line.strip()}
    clear = []
    if args.clear:
        for line in open(args.clear):
            if line.strip():
                values = [int(value) for value in line.split()]
                if len(values) != 4:
                    fail(f"{args.clear}: a box of {len(values)} values")
                clear.append(tuple(values))
    shield = set()
    if args.shield:
        shield = {line.strip() for line in open(args.shield) if line.strip()}
    bins, new_count = new_cell_boxes(text, args.start, read_sizes(args.lef[1:]), free)
    # Vias that the DEF itself defines
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for match in re.finditer(r"-\s+(\S+)(.*?);", vias.group(1), re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if layers:
                via_layers[match.group(1)] = [layers.group(1), layers.group(2), layers.group(3)]
            else:
                fail(f"DEF via {match.group(1)} names no layers")
    # Widths of the non-default rules
    rules = {}
    rule_spacing = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if block:
        for match in re.finditer(r"-\s+(\S+)(.*?);", block.group(1), re.S):
            rules[match.group(1)] = {layer: int(width) for layer, width in
                                     re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
            rule_spacing[match.group(1)] = {layer: int(spacing) for layer, spacing in
                                            re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", match.group(2))}
    found = sections(text)
    special_start, special_end = found["SPECIALNETS"]
    nets_start, nets_end = found["NETS"]
    if not special_end.end() < nets_start.start():
        fail("the DEF's SPECIALNETS section does not come before its NETS section")
    held = []
    kept = []
    open_nets = []
    released = []
    for entry in entries(text[nets_start.end():nets_end.start()]):
        name, head, wiring = split_entry(entry)
        if not wiring:
            kept.append(entry.rstrip())
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) >= 2 and "+ USE POWER" not in head and "+ USE GROUND" not in head:
                open_nets.append(name)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        if rule and rule.group(1) not in rules:
            fail(f"net {name}: rule {rule.group(1)} is not in the DEF")
        statements = special_wiring(name, wiring, widths, via_layers, rule_widths, name in shield,
                                    rule_spacing.get(rule.group(1)) if rule else None)
        own = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]))
        if over_new_cell(pin_layer_shapes(statements, via_layers), bins, own) or \
                (clear and in_boxes(all_shapes(statements), clear)):
            kept.append(head + " ;")
            open_nets.append(name)
            released.append(name)
            continue
        connections = head.split("+", 1)[0]
        use = re.search(r"\+ USE (\S+)", head)
        lines = [f"    {connections.strip()}" + (f" + USE {use.group(1)}" if use else "")]
        # Rectangles first, since a NEW must follow the wiring statement
        for statement in statements:
            if isinstance(statement, tuple):
                _, layer, x1, y1, x2, y2, px, py = statement
                x1, x2 = min(x1, x2), max(x1, x2)
                y1, y2 = min(y1, y2), max(y1, y2)
                # A special rectangle needs one even side: grow it by one
                # step of the 5 nm grid towards the point of the wire that
                # it patches, into the net's own shapes, since grown away
                # from them it can come too near another shape of the net
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    if x1 > px:
                        x1 -= 5
                    elif x2 < px:
                        x2 += 5
                    elif y1 > py:
                        y1 -= 5
                    elif y2 < py:
                        y2 += 5
                    else:
                        x1 -= 5
                lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        first = True
        for statement in statements:
            if not isinstance(statement, tuple):
                lines.append(f"      {'+ ROUTED' if first else 'NEW'} {statement}")
                first = False
        held.append("\n".join(lines) + " ;")
    special_count = int(special_start.group(1)) + len(held)
    output = (text[:special_start.start()] + f"SPECIALNETS {special_count} ;"
              + text[special_start.end():special_end.start()].rstrip("\n") + "\n"
              + "\n".join(held) + "\n" + text[special_end.start():nets_start.start()]
              + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[nets_end.start():])
    with open(args.out, "w") as file:
        file.write(output)
    with open(args.open, "w") as file:
        file.write("".join(f"{name}\n" for name in open_nets))
    with open(args.released, "w") as file:
        file.write("".join(f"{name}\n" for name in released))
    print(f"eco hold: {new_count} cells new or changed since the start or freed; {len(held)} nets held as fixed shapes, "
          f"{len(released)} of the routed nets taken up since they lie over new cells, "
          f"{len(open_nets)} nets to route; wrote {args.out}")


def take(args):
    wanted = [line.strip() for line in open(args.open) if line.strip()]
    text = open(args.def_path).read()
    # The router must not have added cells, which would not reach the layout
    added = sorted(set(components(text)) - set(components(open(args.held).read())))
    if added:
        fail(f"the scratch session added {len(added)} cells, such as {added[0]}; only wiring is taken back")
    found = sections(text)
    nets_start, nets_end = found["NETS"]
    routes = {}
    for entry in entries(text[nets_start.end():nets_end.start()]):
        name, head, wiring = split_entry(entry)
        routes[name] = (head, wiring)
    lines = []
    missing = []
    for name in wanted:
        if name not in routes or not routes[name][1]:
            missing.append(name)
            continue
        head, wiring = routes[name]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        lines.append(f"net {name}")
        for path in paths(wiring, name):
            layer, taper, items = elements(path, name)
            lines.append(f"path {layer} {rule.group(1) if rule and not taper else '-'}")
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
    if missing:
        fail(f"{len(missing)} nets to route have no wiring in {args.def_path}, such as {missing[0]}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco hold: wiring of {len(wanted)} nets written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--def", dest="def_path", required=True)
    held.add_argument("--start", required=True)
    held.add_argument("--lef", nargs="+", required=True)
    held.add_argument("--out", required=True)
    held.add_argument("--open", required=True)
    held.add_argument("--released", required=True)
    held.add_argument("--free", help="cells whose pins the router found walled in, one a line")
    held.add_argument("--shield", help="nets whose held wires keep the tracks beside them free, one a line")
    held.add_argument("--clear", help="boxes in database units, one a line, in which no wire is held")
    taken = commands.add_parser("take")
    taken.add_argument("--def", dest="def_path", required=True)
    taken.add_argument("--held", required=True)
    taken.add_argument("--open", required=True)
    taken.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    else:
        take(args)


if __name__ == "__main__":
    main()
