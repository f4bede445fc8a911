# Floorplan check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan  # noqa: E402
import odb  # noqa: E402

UTILIZATION = 0.62
# A placed layout has not yet had the clock tree and the later repairs,
# which add about 15% of cell area, so its window starts lower. The final
# layout must land within one point of the target, as the outline is
# derived from the synthesis area times each level's measured growth.
WINDOW = {"placed": (0.53, 0.65), "final": (0.61, 0.63)}
TOP_LAYER = {"rxlink": "Metal5", "tormentil": "TopMetal1"}
SUPPLY_LAYER = {"rxlink": "TopMetal1", "tormentil": "TopMetal2"}
PAIRS = {
    "rxlink": [("u_wmem0", "u_wmem1"), ("u_tmem0", "u_tmem1"), ("u_tmem2", "u_tmem3")],
    "tormentil": [("u_tmem0", "u_tmem1"), ("u_tmem2", "u_tmem3")],
}
KEEPOUT = 200.0
CHANNEL = 40.0
NOT_COUNTED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


class Check:
    def __init__(self):
        self.failures = []
        self.item = ""

    def expect(self, condition, text):
        if not condition:
            self.failures.append((f"floorplan_{self.item}", text))
            print(f"  miss: {text}")
        return condition


def read_settings(path):
    """The plain 'set name value' lines of a settings file."""
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_file(path):
    """Groups of (edge, stretch, ports) in file order."""
    groups = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) < 3 or words[0] not in ("north", "south", "west", "east"):
                raise SystemExit(f"check_floorplan: {path} line {number} is not an edge, a stretch and ports")
            ports = groups.setdefault((words[0], words[1]), [])
            for word in words[2:]:
                match = re.match(r"^(.+)\[(\d+):(\d+)\]$", word)
                if match:
                    first, last = int(match.group(2)), int(match.group(3))
                    step = 1 if last >= first else -1
                    ports += [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
                else:
                    ports.append(word)
    return groups


def find_macro(block, name):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and re.match(rf"^{re.escape(name)}([./\\]|$)", inst.getName())]
    return found[0] if len(found) == 1 else None


def box_of(item):
    box = item if isinstance(item, (odb.dbSBox, odb.dbBox)) else item.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box):
    return box.dx() * box.dy()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_utilization(block, level, stage, check):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = 0
    srams = 0
    taken = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        size = master.getWidth() * master.getHeight()
        if name.startswith(NOT_COUNTED):
            continue
        if name.startswith("RM_IHPSG13_"):
            srams += size
        elif master.isBlock():
            taken += area(box_of(inst))
        else:
            cells += size
    if level == "tormentil":
        keepout = find_keepout(block)
        if keepout is not None:
            taken += area(keepout)
    counted = area(core) - taken
    utilization = (cells + srams) / counted
    low, high = WINDOW[stage]
    print(f"  cells {cells / dbu / dbu:.0f} um2, SRAMs {srams / dbu / dbu:.0f} um2, counted core {counted / dbu / dbu:.0f} um2")
    print(f"  utilization {100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}%, {stage} window {100 * low:.0f} to {100 * high:.0f}%)")
    check.expect(low <= utilization <= high, f"utilization {100 * utilization:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")
    if level == "tormentil":
        report_band(block, core)


def report_band(block, core):
    """Cell density of the band above the partitions, SRAMs and keep-out left out."""
    dbu = block.getDbUnitsPerMicron()
    partitions = [box_of(inst) for inst in block.getInsts() if inst.getMaster().isBlock()
                  and not inst.getMaster().getName().startswith("RM_IHPSG13_")]
    if not partitions:
        return
    band = odb.Rect(core.xMin(), max(box.yMax() for box in partitions), core.xMax(), core.yMax())
    cells = 0
    taken = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = box_of(inst)
        if not overlaps(box, band) or master.getName().startswith(NOT_COUNTED):
            continue
        if master.getName().startswith("RM_IHPSG13_"):
            taken += area(box)
        elif not master.isBlock():
            cells += master.getWidth() * master.getHeight()
    keepout = find_keepout(block)
    if keepout is not None and overlaps(keepout, band):
        taken += area(keepout)
    free = area(band) - taken
    print(f"  band {band.dx() / dbu:.1f} x {band.dy() / dbu:.1f} um, cells {cells / dbu / dbu:.0f} um2 "
          f"in {free / dbu / dbu:.0f} um2 free of SRAMs and keep-out, density {100 * cells / free:.1f}%")


def find_keepout(block):
    """The rectangle that routing obstructions close on every routing layer."""
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    boxes = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        boxes.setdefault(key, set()).add(box.getTechLayer().getName())
    full = [key for key, seen in boxes.items() if set(layers) <= seen]
    if len(full) != 1:
        return None
    return odb.Rect(*full[0])


def check_keepout(block, check):
    dbu = block.getDbUnitsPerMicron()
    keepout = find_keepout(block)
    if not check.expect(keepout is not None, "no single keep-out closed on every routing layer"):
        return
    print(f"  keep-out {keepout.xMin() / dbu:.2f} {keepout.yMin() / dbu:.2f} {keepout.xMax() / dbu:.2f} {keepout.yMax() / dbu:.2f}")
    check.expect(abs(keepout.dx() / dbu - KEEPOUT) < 0.01 and abs(keepout.dy() / dbu - KEEPOUT) < 0.01,
                 f"keep-out is {keepout.dx() / dbu:.2f} x {keepout.dy() / dbu:.2f} um, not {KEEPOUT:.0f} x {KEEPOUT:.0f}")
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    check.expect(abs((keepout.xMin() + keepout.xMax()) / 2 - middle) > 0.05 * die.dx(), "keep-out sits at the middle")
    smem1 = find_macro(block, "u_smem1")
    if check.expect(smem1 is not None, "no u_smem1 beside the keep-out"):
        box = box_of(smem1)
        beside = keepout.yMin() < box.yMax() and box.yMin() < keepout.yMax() and 0 <= keepout.xMin() - box.xMax() <= 100 * dbu
        check.expect(beside, "keep-out is not in the row beside u_smem1")

    cells = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst), keepout)]
    check.expect(not cells, f"{len(cells)} cells in the keep-out, such as {cells[:1]}")
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            wires += sum(1 for shape in swire.getWires() if overlaps(box_of(shape), keepout))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                wires += sum(1 for box in pin.getBoxes() if overlaps(box_of(box), keepout))
    check.expect(wires == 0, f"{wires} wires or pins in the keep-out")
    routed = [net.getName() for net in block.getNets() if net.getWire() is not None and wire_crosses(net.getWire(), keepout)]
    check.expect(not routed, f"{len(routed)} routed nets cross the keep-out, such as {routed[:1]}")


def wire_crosses(wire, box):
    """True if a routed wire has a segment or via inside the box."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return False
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if kind == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                return True
            if previous is not None:
                segment = odb.Rect(min(x, previous[0]), min(y, previous[1]), max(x, previous[0]) + 1, max(y, previous[1]) + 1)
                if overlaps(segment, box):
                    return True
            previous = (x, y)


def check_pins(block, pin_file, check):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    groups = read_pin_file(pin_file)
    listed = set()
    for (edge, stretch), ports in groups.items():
        along = []
        for port in ports:
            bterm = block.findBTerm(port)
            if not check.expect(bterm is not None, f"{pin_file} names {port}, which the design lacks"):
                continue
            listed.add(port)
            box = bterm.getBBox()
            if not check.expect(box.dx() > 0, f"{port} is not placed"):
                continue
            on_edge = {"north": box.yMax() >= die.yMax() - dbu, "south": box.yMin() <= die.yMin() + dbu,
                       "west": box.xMin() <= die.xMin() + dbu, "east": box.xMax() >= die.xMax() - dbu}[edge]
            check.expect(on_edge, f"{port} is not on the {edge} edge")
            along.append((box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2)
        check.expect(along == sorted(along), f"ports of {edge} {stretch} are out of order")
        print(f"  {len(ports):3d} ports on the {edge} edge, stretch {stretch}")
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        check.expect(bterm.getName() in listed, f"{bterm.getName()} is not in {pin_file}")


def check_macros(block, level, check):
    dbu = block.getDbUnitsPerMicron()
    for upper_name, lower_name in PAIRS[level]:
        upper = find_macro(block, upper_name)
        lower = find_macro(block, lower_name)
        if not check.expect(upper is not None and lower is not None, f"pair {upper_name} {lower_name} not found"):
            continue
        print(f"  {upper_name} {upper.getOrient()} above {lower_name} {lower.getOrient()}")
        check.expect(upper.getOrient() == "R0" and lower.getOrient() == "MX", f"{upper_name} and {lower_name} are not R0 over MX")
        a, b = box_of(upper), box_of(lower)
        check.expect(a.yMin() > b.yMax(), f"{upper_name} is not above {lower_name}")
        overlap = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
        check.expect(overlap > 0.5 * min(a.dx(), b.dx()), f"{upper_name} and {lower_name} do not face each other")
    if level == "rxlink":
        check.expect(find_macro(block, "u_wmem1").getBBox().yMin() > find_macro(block, "u_tmem0").getBBox().yMax(),
                     "the weight SRAMs are not north of the 2P SRAMs")
        return

    s0 = find_macro(block, "u_smem0")
    s1 = find_macro(block, "u_smem1")
    if check.expect(s0 is not None and s1 is not None, "S SRAMs not found"):
        print(f"  u_smem0 {s0.getOrient()}, u_smem1 {s1.getOrient()}")
        check.expect(s0.getOrient() == "R0" and s1.getOrient() == "R0", "S SRAMs do not face south")
        check.expect(s0.getBBox().yMin() == s1.getBBox().yMin() and s0.getBBox().xMax() < s1.getBBox().xMin(),
                     "S SRAMs are not side by side")
        west_2p = max(find_macro(block, name).getBBox().xMax() for name in ("u_tmem0", "u_tmem1", "u_tmem2", "u_tmem3"))
        check.expect(west_2p < s0.getBBox().xMin(), "the 2P SRAMs are not west of the S SRAMs")
    links = [find_macro(block, f"u_link{index}") for index in range(4)]
    if check.expect(all(links), "partitions not found"):
        boxes = [box_of(link) for link in links]
        print("  partitions " + ", ".join(f"{link.getOrient()} at {box.xMin() / dbu:.1f}" for link, box in zip(links, boxes)))
        check.expect(all(link.getOrient() == "R0" for link in links), "partitions differ in orientation")
        check.expect(len({box.yMin() for box in boxes}) == 1, "partitions are not in one row")
        core = block.getCoreArea()
        check.expect(boxes[0].yMin() - core.yMin() <= 60 * dbu, "partitions are not along the south edge")
        for west, east in zip(boxes, boxes[1:]):
            channel = (east.xMin() - west.xMax()) / dbu
            check.expect(0 < channel <= CHANNEL, f"channel of {channel:.1f} um")


def check_chains(args, block, check):
    lengths = []
    for k in range(check_scan.CHAINS):
        try:
            elements, _ = check_scan.trace(block, args.level, k)
        except ValueError as error:
            check.expect(False, str(error))
            continue
        lengths.append(len(check_scan.flops_of(elements)))
    if lengths:
        print(f"  {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    check.expect(len(lengths) == check_scan.CHAINS, f"{len(lengths)} of {check_scan.CHAINS} chains traced")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, "chains differ by more than one flop")


def check_layers(block, level, settings, check):
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER[level])
    print(f"  settings route signals on {settings.get('min_signal_layer')} to {settings.get('max_signal_layer')}")
    check.expect(settings.get("max_signal_layer") == TOP_LAYER[level],
                 f"settings route signals up to {settings.get('max_signal_layer')}, not {TOP_LAYER[level]}")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            supply = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check.expect(supply <= {SUPPLY_LAYER[level]}, f"supply pins of {net.getName()} on {sorted(supply)}")
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                        high.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                kind = decoder.next()
                if kind == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    high.add(net.getName())
                    break
    check.expect(not high, f"{len(high)} signal nets above {TOP_LAYER[level]}, such as {sorted(high)[:1]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or final layout to the floorplan and scan targets.")
    parser.add_argument("level", choices=["rxlink", "tormentil"])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--partition-lef", default="build/rxlink/views/rxlink.lef")
    args = parser.parse_args()

    settings_path = f"flow/settings/{args.level}.tcl"
    settings = read_settings(settings_path)
    pin_file = settings.get("pin_file")
    if not pin_file or not os.path.exists(pin_file):
        raise SystemExit(f"check_floorplan: {settings_path} names no pin file that exists")
    print(f"check_floorplan: {args.level} {args.stage} layout {args.def_path}")
    extra = [args.partition_lef] if args.level == "tormentil" else []
    block = check_scan.load(args.def_path, extra)
    check = Check()

    print("check_floorplan: utilization")
    check.item = "utilization"
    check.expect(settings.get("target_utilization") == str(UTILIZATION), "settings aim at another utilization")
    check_utilization(block, args.level, args.stage, check)
    if args.level == "tormentil":
        print("check_floorplan: keep-out")
        check.item = "keepout"
        check_keepout(block, check)
    print(f"check_floorplan: pins against {pin_file}")
    check.item = "pins"
    check_pins(block, pin_file, check)
    print("check_floorplan: macros")
    check.item = "macros"
    check_macros(block, args.level, check)
    print("check_floorplan: scan chains")
    check.item = "chains"
    check_chains(args, block, check)
    print("check_floorplan: routing layers")
    check.item = "layers"
    check_layers(block, args.level, settings, check)

    failed = check_scan.verdict("check_floorplan", args.level, "floorplan", check.failures)
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(stop.code if isinstance(stop.code, str) else f"check_floorplan: exit {stop.code}")
        sys.stdout.flush()
        os._exit(1 if stop.code not in (None, 0) else 0)
    except Exception as error:
        print(f"check_floorplan: FAIL, {type(error).__name__}: {error}")
        sys.stdout.flush()
        os._exit(1)
