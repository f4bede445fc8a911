# Hand-off view checks

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_lef  # noqa: E402
import view_files  # noqa: E402

# Supply and temperature that each corner's Liberty must state
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KEEPOUT = 200.0
# A tap must sit within this distance of its share of the die width
TAP_REACH = 1.0


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def expect(self, condition, text):
        if not condition:
            self.misses.append(text)
            if len(self.misses) <= 20:
                print(f"{self.name}:   miss: {text}")
        return condition

    def verdict(self):
        if len(self.misses) > 20:
            print(f"{self.name}:   and {len(self.misses) - 20} more misses")
        if self.misses:
            print(f"{self.name}: FAIL, {len(self.misses)} misses")
            return 1
        print(f"{self.name}: PASS")
        return 0


def rounded(shapes):
    return sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in shapes)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Abstract against the layout

def check_lef(args):
    check = Check(f"views_check: lef {args.level}")
    print(f"{check.name}: {args.lef} against {args.def_path}")
    macros = view_files.read_lef(args.lef)
    macro = macros.get(args.level)
    if macro is None:
        check.expect(False, f"{args.lef} holds no macro {args.level}")
        return check.verdict()
    layout = view_files.read_def(args.def_path, components=r"^u_link\d$")
    settings = view_files.read_settings(args.settings)
    die = layout.die

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"{check.name}: outline {macro.size[0]:.3f} x {macro.size[1]:.3f} um, layout die {width:.3f} x {height:.3f} um")
    check.expect(die[0] == 0 and die[1] == 0, f"the layout's die starts at {die[0]:.3f} {die[1]:.3f}, not at the origin")
    check.expect(macro.size is not None and abs(macro.size[0] - width) < 0.001 and abs(macro.size[1] - height) < 0.001,
                 f"outline {macro.size} differs from the die {width:.3f} x {height:.3f}")

    # Signal pins: names, directions and shapes
    signal = {name for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    placed = {name for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}
    for name in sorted(placed - signal):
        check.expect(False, f"{name} is in the layout and not in the abstract")
    for name in sorted(signal - placed):
        check.expect(False, f"{name} is in the abstract and not in the layout")
    sides = {}
    for name in sorted(signal & placed):
        pin, twin = macro.pins[name], layout.pins[name]
        check.expect(pin.direction == twin.direction, f"{name} is {pin.direction} in the abstract and {twin.direction} in the layout")
        check.expect(rounded(pin.shapes) == rounded(twin.shapes),
                     f"{name} has shapes {rounded(pin.shapes)} in the abstract and {rounded(twin.shapes)} in the layout")
        edges = {view_files.side(box, die) for layer, box in pin.shapes}
        if check.expect(len(edges) == 1 and None not in edges, f"{name} touches no single edge"):
            sides[name] = (edges.pop(), pin.shapes[0])
    counts = {}
    for name, (edge, shape) in sides.items():
        counts[edge] = counts.get(edge, 0) + 1
    print(f"{check.name}: {len(signal)} signal pins, " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))

    # Layer of each edge
    layer_of = {"north": settings.get("pin_layer_vertical"), "south": settings.get("pin_layer_vertical"),
                "west": settings.get("pin_layer_horizontal"), "east": settings.get("pin_layer_horizontal")}
    for name, (edge, (layer, box)) in sorted(sides.items()):
        check.expect(layer == layer_of[edge], f"{name} on the {edge} edge is on {layer}, not {layer_of[edge]}")

    # Pin order file: edge, order and stretch
    pin_file = args.pins or settings.get("pin_file")
    groups = view_files.read_pin_file(pin_file)
    listed = set()
    partition_sizes = {}
    if args.partition_lef:
        partition_sizes = {name: found.size for name, found in view_files.read_lef(args.partition_lef).items()}
    corner_keepout = float(settings.get("pin_corner_keepout", 0))
    for (edge, stretch), ports in groups.items():
        along = []
        for port in ports:
            listed.add(port)
            if not check.expect(port in sides, f"{pin_file} names {port}, which the abstract has not on an edge"):
                continue
            found, (layer, box) = sides[port]
            check.expect(found == edge, f"{port} is on the {found} edge, and {pin_file} puts it {edge}")
            x, y = centre(box)
            along.append(x if edge in ("north", "south") else y)
        low, high = (die[0], die[2]) if edge in ("north", "south") else (die[1], die[3])
        if stretch == "*":
            low, high = low + corner_keepout, high - corner_keepout
        elif re.match(r"^[\d.]+:[\d.]+$", stretch):
            first, last = (float(value) for value in stretch.split(":"))
            low, high = low + first * (high - low), low + last * (high - low)
        elif stretch in layout.components:
            master, x, y, orient = layout.components[stretch]
            size = partition_sizes.get(master)
            if not check.expect(size is not None, f"no abstract gives the size of {master} for the stretch {stretch}"):
                continue
            low, high = (x, x + size[0]) if edge in ("north", "south") else (y, y + size[1])
        else:
            check.expect(False, f"{pin_file} stretch {stretch} is neither a share, * nor a placed partition")
            continue
        check.expect(along == sorted(along), f"ports of {edge} {stretch} are out of the file's order")
        outside = [value for value in along if not low - 0.001 <= value <= high + 0.001]
        check.expect(not outside, f"{len(outside)} ports of {edge} {stretch} lie outside {low:.2f} to {high:.2f} um")
    for name in sorted(signal - listed):
        check.expect(False, f"{name} is not in {pin_file}")
    print(f"{check.name}: {len(listed)} ports of {pin_file} in {len(groups)} groups checked for edge, layer, order and stretch")

    # Supply pins
    supplies = {name: pin for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND")}
    placed_supplies = {name: pin for name, pin in layout.pins.items() if pin.use in ("POWER", "GROUND")}
    check.expect(sorted(supplies) == sorted(placed_supplies),
                 f"supply pins {sorted(supplies)} in the abstract, {sorted(placed_supplies)} in the layout")
    for name in sorted(set(supplies) & set(placed_supplies)):
        pin = supplies[name]
        check.expect(pin.use == placed_supplies[name].use, f"{name} is {pin.use} in the abstract")
        check.expect(rounded(pin.shapes) == rounded(placed_supplies[name].shapes), f"{name} shapes differ from the layout")
        layers = sorted({layer for layer, box in pin.shapes})
        print(f"{check.name}: supply {name} ({pin.use.lower()}), {len(pin.shapes)} shapes on {', '.join(layers)}")

    # Supply taps, where the sign-off configuration gives them
    taps = handoff_lef.read_taps(args.signoff)
    for net, points in sorted(taps.items()):
        pin = supplies.get(net)
        if not check.expect(pin is not None, f"taps on {net}, which has no supply pin"):
            continue
        stated = ", ".join(f"{layer} {x:.3f} {y:.3f}" for layer, x, y in points)
        check.expect(pin.properties.get("supply_taps") == stated,
                     f"{net} names taps {pin.properties.get('supply_taps')!r}, the configuration {stated!r}")
        north = [point for point in points if point[2] > die[3] / 2]
        south = [point for point in points if point[2] <= die[3] / 2]
        check.expect(len(north) == 3 and len(south) == 3, f"{net} has {len(north)} taps north and {len(south)} south, not three each")
        for row in (north, south):
            shares = sorted(x / width for layer, x, y in row)
            for share, goal in zip(shares, (1 / 6, 1 / 2, 5 / 6)):
                check.expect(abs(share - goal) * width <= TAP_REACH, f"{net} tap at {share * width:.2f} um is not at {goal:.3f} of the width")
        for layer, x, y in points:
            on = [box for shape_layer, box in placed_supplies.get(net, pin).shapes
                  if shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            check.expect(on, f"{net} tap {layer} {x:.2f} {y:.2f} lies on no {net} pin shape of the layout")
        print(f"{check.name}: {net} taps {len(north)} north, {len(south)} south, on {sorted({point[0] for point in points})}")

    # Keep-out
    keepout = handoff_lef.find_keepout(layout, ROUTING)
    stated = macro.properties.get("keepout")
    if keepout is None:
        check.expect(stated is None, f"the abstract names a keep-out {stated}, and the layout has none")
    else:
        print(f"{check.name}: keep-out {' '.join(f'{value:.2f}' for value in keepout)} in the layout")
        check.expect(abs(keepout[2] - keepout[0] - KEEPOUT) < 0.01 and abs(keepout[3] - keepout[1] - KEEPOUT) < 0.01,
                     f"keep-out is not {KEEPOUT:.0f} um square")
        check.expect(stated == " ".join(f"{value:.3f}" for value in keepout), f"the abstract names the keep-out {stated!r}")
        inside = [(layer, box) for layer, box in macro.obstructions if view_files.overlaps(box, keepout)]
        inside += [(layer, box) for pin in macro.pins.values() for layer, box in pin.shapes if view_files.overlaps(box, keepout)]
        check.expect(not inside, f"{len(inside)} obstructions or pin shapes of the abstract lie in the keep-out, such as {inside[:1]}")

    # Obstructions: every signal layer closed over the outline
    top = settings.get("max_signal_layer")
    if check.expect(top in ROUTING, f"settings name no known top signal layer ({top})"):
        outline = (0.0, 0.0, width, height)
        pieces = view_files.subtract(outline, keepout) if keepout else [outline]
        for layer in ROUTING[:ROUTING.index(top) + 1]:
            boxes = {tuple(round(value, 3) for value in box) for shape_layer, box in macro.obstructions if shape_layer == layer}
            missing = [piece for piece in pieces if tuple(round(value, 3) for value in piece) not in boxes]
            check.expect(not missing, f"{layer} is not closed over the outline by the abstract")
        print(f"{check.name}: {', '.join(ROUTING[:ROUTING.index(top) + 1])} closed over the outline"
              + (" less the keep-out" if keepout else ""))
    return check.verdict()


# Timing view against flat timing

def liberty_figures(cell, templates, slew, load):
    """Figures of every port at one clock and data slew and one load."""
    figures = {}
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.each("pin")
    for pin in pins:
        own = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.each("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            match = re.match(r"^(setup|hold)_(rising|falling)$", kind)
            if match:
                figure = match.group(1)
                edge = "rise" if match.group(2) == "rising" else "fall"
                point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
                tables = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif kind in ("rising_edge", "falling_edge"):
                edge = "rise" if kind == "rising_edge" else "fall"
                # The writer gives early delays in the group with an sdf_cond
                figure = "early" if "sdf_cond" in timing.attributes else "late"
                point = {"input_net_transition": slew, "total_output_net_capacitance": load + own}
                tables = {"cell_rise": "rise", "cell_fall": "fall"}
            else:
                continue
            for table in timing.groups:
                if table.kind in tables:
                    key = (pin.name, clock, edge, figure, tables[table.kind])
                    if key in figures:
                        raise view_files.ViewError(f"{pin.name} has two {figure} figures at the {edge} edge of {clock}")
                    figures[key] = view_files.lookup(table, templates, point)
    return figures


def check_liberty(args):
    check = Check(f"views_check: liberty {args.level} {args.corner}")
    print(f"{check.name}: {args.lib} against flat timing in {args.flat}")
    library = view_files.read_liberty(args.lib)
    cells = library.each("cell")
    if not check.expect(len(cells) == 1 and cells[0].name == args.level, f"{args.lib} holds {[cell.name for cell in cells]}, not {args.level}"):
        return check.verdict()

    # Corner stated in the header
    voltage, temperature = CORNERS[args.corner]
    stated = (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan")))
    print(f"{check.name}: library {library.name}, {stated[0]:g} V, {stated[1]:g} C")
    check.expect(library.name == f"{args.level}_{args.corner}", f"library is named {library.name}")
    check.expect(abs(stated[0] - voltage) < 0.005 and abs(stated[1] - temperature) < 0.5,
                 f"the header states {stated[0]:g} V and {stated[1]:g} C, the {args.corner} corner is {voltage:g} V and {temperature:g} C")

    # Figures of both sides
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    model = liberty_figures(cells[0], templates, args.slew, args.load)
    flat = {}
    with open(args.flat) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                key = (row["port"], row["clock"], row["edge"], row["figure"], row["transition"])
                flat[key] = (float(row["value_ns"]), row["point"])
            except (KeyError, TypeError, ValueError):
                check.expect(False, f"{args.flat} has a line that cannot be read: {row}")
                return check.verdict()
    check.expect(flat, f"{args.flat} holds no figure")

    # Inputs that must carry setup and hold on both sides
    for port in args.timed:
        for figure in ("setup", "hold"):
            check.expect(any(key[0] == port and key[3] == figure for key in model), f"{port} has no {figure} figure in the view")
            check.expect(any(key[0] == port and key[3] == figure for key in flat), f"flat timing finds no {figure} path from {port}")
    for key in sorted(set(model) - set(flat)):
        check.expect(False, f"{' '.join(key)} is in the view and has no flat figure")
    for key in sorted(set(flat) - set(model)):
        check.expect(False, f"{' '.join(key)} has a flat figure and is not in the view")

    # Differences, and how far the view errs on the unsafe side
    # A view is unsafe where it asks less setup or hold, or gives a later
    # early delay or an earlier late delay, than the flat paths.
    rows = []
    for key in sorted(set(model) & set(flat)):
        difference = model[key] - flat[key][0]
        unsafe = -difference if key[3] in ("setup", "hold", "late") else difference
        rows.append((key, model[key], flat[key][0], difference, unsafe, flat[key][1]))
    with open(args.out, "w") as file:
        file.write("port\tclock\tedge\tfigure\ttransition\tview_ns\tflat_ns\tdifference_ns\tunsafe_ns\tflat_point\n")
        for key, view_value, flat_value, difference, unsafe, point in rows:
            file.write("\t".join(key) + f"\t{view_value:.4f}\t{flat_value:.4f}\t{difference:.4f}\t{unsafe:.4f}\t{point}\n")
    for figure in ("setup", "hold", "late", "early"):
        chosen = [row for row in rows if row[0][3] == figure]
        if not chosen:
            continue
        worst = max(chosen, key=lambda row: abs(row[3]))
        unsafe = max(chosen, key=lambda row: row[4])
        print(f"{check.name}: {figure:5s} {len(chosen):4d} figures, largest difference {worst[3]:+.4f} ns at {worst[0][0]}, "
              f"most unsafe {unsafe[4]:+.4f} ns at {unsafe[0][0]}")
    by_group = {}
    for row in rows:
        group = re.sub(r"\d", "*", re.sub(r"\[\d+\]$", "", row[0][0]))
        by_group[group] = max(by_group.get(group, 0.0), abs(row[3]))
    worst_groups = sorted(by_group.items(), key=lambda item: -item[1])[:4]
    print(f"{check.name}: largest difference by port group: " + ", ".join(f"{group} {value:.4f}" for group, value in worst_groups))
    for key, view_value, flat_value, difference, unsafe, point in rows:
        check.expect(abs(difference) <= args.tolerance,
                     f"{' '.join(key)}: view {view_value:.4f} ns, flat {flat_value:.4f} ns ({point}), apart by {difference:+.4f}")
    print(f"{check.name}: {len(rows)} figures compared at {args.slew} ns slew and {args.load * 1000:g} fF, "
          f"{sum(1 for row in rows if abs(row[3]) > args.tolerance)} apart by more than {args.tolerance} ns")
    return check.verdict()


def main():
    parser = argparse.ArgumentParser(description="Check hand-off views against the layout they came from.")
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="abstract against the final layout and the pin order file")
    lef.add_argument("level")
    lef.add_argument("lef")
    lef.add_argument("def_path", metavar="DEF")
    lef.add_argument("--settings", required=True)
    lef.add_argument("--pins", help="pin order file, by default the one that the settings name")
    lef.add_argument("--signoff", help="sign-off configuration that holds the supply taps")
    lef.add_argument("--partition-lef", help="abstract of the partition, for stretches named by instance")
    liberty = commands.add_parser("liberty", help="timing view against flat port timing")
    liberty.add_argument("level")
    liberty.add_argument("corner", choices=sorted(CORNERS))
    liberty.add_argument("lib")
    liberty.add_argument("flat", help="figures of scripts/port_timing.tcl")
    liberty.add_argument("out", help="table of both sides and their differences")
    liberty.add_argument("--slew", type=float, required=True)
    liberty.add_argument("--load", type=float, required=True)
    liberty.add_argument("--tolerance", type=float, required=True)
    liberty.add_argument("--timed", nargs="*", default=[], help="inputs that must have setup and hold figures on both sides")
    args = parser.parse_args()
    for path in [args.lef, args.def_path] if args.command == "lef" else [args.lib, args.flat]:
        if not os.path.isfile(path):
            print(f"views_check: {args.command} {args.level}: {path} is missing")
            print(f"views_check: {args.command} {args.level}: FAIL")
            return 1
    return check_lef(args) if args.command == "lef" else check_liberty(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (view_files.ViewError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"views_check: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
