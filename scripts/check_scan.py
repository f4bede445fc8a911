# Scan chain check

import argparse
import os
import sys

import odb

CHAINS = 16
LENGTH_TOLERANCE = 0.03
WIRE_SHARE = 0.05
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
LATCH = "sg13g2_dllrq_1"
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]


def load(def_path, extra_lefs=()):
    """Read the kit's LEFs, any block LEFs and one DEF; return the block."""
    db = odb.dbDatabase.create()
    for lef in LEFS + list(extra_lefs):
        if not os.path.exists(lef):
            raise SystemExit(f"check: missing LEF {lef}")
        odb.read_lef(db, lef)
    if not os.path.exists(def_path):
        raise SystemExit(f"check: missing DEF {def_path}")
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise SystemExit(f"check: could not read {def_path}")
    return chip.getBlock()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_point(item):
    """Centre of a port, a cell pin or, for a pin without shapes, its cell."""
    if isinstance(item, odb.dbBTerm):
        return centre(item.getBBox())
    box = item.getBBox()
    if box.dx() == 0 and box.dy() == 0:
        box = item.getInst().getBBox()
    return centre(box)


def master_name(iterm):
    return iterm.getInst().getMaster().getName()


def clock_port(iterm):
    """Name of the clock port behind a clock pin, through gates and buffers."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            break
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        step = inst.findITerm("CLK") or inst.findITerm("GATE_N") or inst.findITerm("A")
        if step is None:
            break
        net = step.getNet()
    return "?"


def sources_behind(net):
    """Cells and input ports that drive a net, through buffers, inverters and
    the data inputs of multiplexers, each with the parity of the inverters passed."""
    found = []
    seen = set()
    nets = [(net, False)]
    while nets:
        net, inverted = nets.pop()
        if net is None or (net.getId(), inverted) in seen:
            continue
        seen.add((net.getId(), inverted))
        found += [(bterm, inverted) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        for pin in net.getITerms():
            if not pin.isOutputSignal():
                continue
            inst = pin.getInst()
            name = inst.getMaster().getName()
            if name.startswith(BUFFERS):
                nets.append((inst.findITerm("A").getNet(), inverted != name.startswith("sg13g2_inv_")))
            elif name.startswith("sg13g2_mux2_"):
                nets += [(inst.findITerm("A0").getNet(), inverted), (inst.findITerm("A1").getNet(), inverted)]
            else:
                found.append((inst, inverted))
    return found


def functional_loads(net):
    """Inputs that a net reaches through buffers and inverters, less the scan
    inputs and lockup latches of the chains."""
    loads = []
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            if pin.getMTerm().getName() == "SCD" or master_name(pin) == LATCH:
                continue
            if master_name(pin).startswith(BUFFERS):
                nets += [out.getNet() for out in pin.getInst().getITerms() if out.isOutputSignal()]
            else:
                loads.append(pin)
    return loads


def second_stage(inst):
    """For a synchronizer's first stage, the flop of its own clock that it
    alone feeds; else None. A first stage takes a register of another clock,
    or a constant against its reset value (a reset synchronizer), alone or
    beside a port through the reset bypass of test mode."""
    loads = functional_loads(inst.findITerm("Q").getNet())
    if len(loads) != 1 or loads[0].getMTerm().getName() != "D" or master_name(loads[0]) not in SCAN_FLOPS:
        return None
    clock = clock_port(inst.findITerm("CLK"))
    if clock_port(loads[0].getInst().findITerm("CLK")) != clock:
        return None
    foreign = False
    for source, inverted in sources_behind(inst.findITerm("D").getNet()):
        if isinstance(source, odb.dbBTerm):
            continue
        name = source.getMaster().getName()
        if name.startswith("sg13g2_tie"):
            # Every scan flop resets to 0, so only a constant 1 marks a reset synchronizer
            if (name == "sg13g2_tiehi") != inverted:
                foreign = True
        elif name in SCAN_FLOPS and clock_port(source.findITerm("CLK")) != clock:
            foreign = True
        else:
            return None
    return loads[0].getInst() if foreign else None


def scan_load(net):
    """The one scan input or lockup latch input that a net reaches, through
    buffers and inverters, or the output port that ends the chain."""
    found = []
    ports = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            name = pin.getMTerm().getName()
            master = master_name(pin)
            if (name == "SCD" and master in SCAN_FLOPS) or (name == "D" and master == LATCH):
                found.append(pin)
            elif master.startswith(BUFFERS):
                for output in pin.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
        ports += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    if len(found) > 1:
        raise ValueError(f"net {net.getName()} reaches {len(found)} scan inputs")
    if found:
        return found[0]
    return ports[0] if ports else None


def trace(block, level, k):
    """Follow chain k. Returns the elements in order: ('start', item), ('flop', inst),
    ('latch', inst) and ('end', port), with the wire length of each link in microns."""
    dbu = block.getDbUnitsPerMicron()
    if level == "rxlink":
        start = block.findBTerm(f"scan_in[{k}]")
    else:
        link = block.findInst("u_link3")
        start = link.findITerm(f"scan_out[{k}]") if link else None
    if start is None:
        raise ValueError(f"chain {k} has no start")
    elements = [("start", start)]
    wire = 0.0
    driver = start
    for _ in range(100000):
        net = driver.getNet()
        if net is None:
            raise ValueError(f"chain {k} is open after {len(elements) - 1} elements")
        load = scan_load(net)
        if load is None:
            raise ValueError(f"chain {k} is open at net {net.getName()}")
        here = pin_point(driver)
        there = pin_point(load)
        wire += (abs(here[0] - there[0]) + abs(here[1] - there[1])) / dbu
        if isinstance(load, odb.dbBTerm):
            elements.append(("end", load))
            return elements, wire
        inst = load.getInst()
        if master_name(load) == LATCH:
            elements.append(("latch", inst))
            driver = inst.findITerm("Q")
            out = scan_load(driver.getNet()) if driver.getNet() else None
            if level == "rxlink" and isinstance(out, odb.dbBTerm):
                if out.getName() != f"scan_out[{k}]":
                    raise ValueError(f"chain {k} ends on {out.getName()}")
                elements.append(("end", out))
                return elements, wire
        else:
            elements.append(("flop", inst))
            driver = inst.findITerm("Q")
    raise ValueError(f"chain {k} does not end")


def flops_of(elements):
    return [item for kind, item in elements if kind == "flop"]


def lockup_faults(elements, level):
    """Changes of clock without a lockup latch clocked by the clock before,
    and synchronizer first stages that are not followed by their second stage."""
    faults = []
    previous = None
    latch = None
    stage = None
    steps = [item for item in elements if item[0] in ("flop", "latch", "end")]
    for kind, item in steps:
        if stage is not None and (kind != "flop" or item.getName() != stage.getName()):
            faults.append(f"first stage {previous.getName()} is not followed by its second stage")
        stage = None
        if kind == "latch":
            latch = item
            continue
        if kind == "end":
            if level == "rxlink" and latch is None:
                faults.append("the chain does not end in a lockup latch")
            continue
        if previous is not None:
            before = clock_port(previous.findITerm("CLK"))
            after = clock_port(item.findITerm("CLK"))
            if before != after:
                if latch is None:
                    faults.append(f"{previous.getName()} ({before}) to {item.getName()} ({after}) without a lockup latch")
                elif clock_port(latch.findITerm("GATE_N")) != before:
                    faults.append(f"lockup {latch.getName()} is not clocked by {before}")
        previous = item
        stage = second_stage(item)
        latch = None
    return faults


def signal_wire(block):
    """Routed length of the signal nets if the DEF holds routes, else their
    half-perimeter wire length, in microns."""
    dbu = block.getDbUnitsPerMicron()
    routed = 0
    hpwl = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            routed += wire.getLength()
        points = [pin_point(pin) for pin in net.getITerms()] + [pin_point(pin) for pin in net.getBTerms()]
        if len(points) > 1:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            hpwl += max(xs) - min(xs) + max(ys) - min(ys)
    if routed > 0:
        return routed / dbu, "routed"
    return hpwl / dbu, "placed half-perimeter"


def verdict(script, level, group, failures, pending_path="signoff/pending"):
    """Print each failure, less those whose key signoff/pending lists, and
    the rows of this group that cover nothing. Returns True on a failure."""
    listed = set()
    if os.path.exists(pending_path):
        with open(pending_path) as file:
            for line in file:
                words = line.split("#")[0].split()
                if words and ":" not in words[0] and words[0].startswith(f"{level}_{group}_"):
                    listed.add(words[0])
    failed = False
    keys = set()
    for item, text in failures:
        key = f"{level}_{item}"
        keys.add(key)
        if key in listed:
            print(f"OPEN {key}: {text} (listed in {pending_path})")
        else:
            print(f"FAIL {key}: {text}")
            failed = True
    for key in sorted(listed - keys):
        print(f"FAIL {key} is listed in {pending_path} but nothing under it fails")
        failed = True
    print(f"{script}: {level} {'FAIL' if failed else ('OPEN' if failures else 'PASS')}")
    return failed


def partition_lengths(def_path):
    """Flops in each chain of the partition, from its own DEF."""
    block = load(def_path)
    return [len(flops_of(trace(block, "rxlink", k)[0])) for k in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser(description="Measure the scan chains of a placed or routed level.")
    parser.add_argument("level", choices=["rxlink", "tormentil"])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--partition", help="the partition's DEF, for the full chains of the top")
    parser.add_argument("--partition-lef", default="build/rxlink/views/rxlink.lef")
    args = parser.parse_args()

    failures = []
    inner = [0] * CHAINS
    if args.level == "tormentil":
        if not args.partition:
            raise SystemExit("check_scan: the top needs --partition")
        print(f"check_scan: reading the partition's chains from {args.partition}")
        inner = partition_lengths(args.partition)
    extra = [args.partition_lef] if args.level == "tormentil" else []
    print(f"check_scan: reading {args.def_path}")
    block = load(args.def_path, extra)

    lengths = []
    stitching = 0.0
    print(f"{'chain':>5} {'own flops':>9} {'full chain':>10} {'latches':>7} {'wire um':>9}")
    for k in range(CHAINS):
        try:
            elements, wire = trace(block, args.level, k)
        except ValueError as error:
            failures.append(("scan_open", str(error)))
            print(f"{k:>5} {'open':>9}")
            continue
        own = len(flops_of(elements))
        full = own + 4 * inner[k]
        latches = sum(1 for kind, _ in elements if kind == "latch")
        lengths.append(full)
        stitching += wire
        print(f"{k:>5} {own:>9} {full:>10} {latches:>7} {wire:>9.0f}")
        for fault in lockup_faults(elements, args.level):
            failures.append(("scan_lockups", f"chain {k}: {fault}"))

    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = max(abs(length - mean) / mean for length in lengths)
        print(f"check_scan: {len(lengths)} chains, mean {mean:.1f} flops, largest departure {100 * spread:.2f}% "
              f"(limit {100 * LENGTH_TOLERANCE:.0f}%)")
        if spread > LENGTH_TOLERANCE:
            failures.append(("scan_lengths", f"chain lengths depart {100 * spread:.2f}% from the mean"))
    if len(lengths) != CHAINS:
        failures.append(("scan_open", f"{len(lengths)} of {CHAINS} chains traced"))

    total, kind = signal_wire(block)
    share = stitching / total if total else 1.0
    print(f"check_scan: stitching {stitching:.0f} um against {total:.0f} um of {kind} wire, "
          f"{100 * share:.2f}% (limit {100 * WIRE_SHARE:.0f}%)")
    if share >= WIRE_SHARE:
        failures.append(("scan_wire", f"stitching is {100 * share:.2f}% of the {kind} wire"))

    failed = verdict("check_scan", args.level, "scan", failures)
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(stop.code if isinstance(stop.code, str) else f"check_scan: exit {stop.code}")
        sys.stdout.flush()
        os._exit(1 if stop.code not in (None, 0) else 0)
    except Exception as error:
        print(f"check_scan: FAIL, {type(error).__name__}: {error}")
        sys.stdout.flush()
        os._exit(1)
