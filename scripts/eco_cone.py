#!/usr/bin/env python3
"""Fan-in cones of changed registers, for a functional ECO on a routed layout.

Reads the released and the new synthesized netlists, the cell and macro
LEFs and the registers of the layout's database (one instance name and
master a line). Every register of the new netlist that the database lacks
must match one of the patterns given with --changed. For each register
that a pattern names, the D fan-in cone of the new netlist is followed back
to register outputs, ports and macro pins, and the cone is written as a
patch file of tab-separated records for the layout script:

    cell  NAME MASTER                 combinational gate to create
    group ID REGISTERS...             existing registers of one clock and
                                      reset
    flop  NAME MASTER REGISTER ID     new register, and the group of its
                                      clock and reset
    net   NAME                        net to create
    pin   INSTANCE PIN NET            connection of a created cell
    reg   NET INSTANCE PIN            net that is an existing register's pin
    macro NET INSTANCE PIN            net that is a macro's or partition's pin
    port  NET PORT                    net that is an input port
    d     INSTANCE NET                changed register's new D net

Instance names are written as the database holds them (brackets escaped).
"""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdf|dll|dlh|dfrbp|s?lgcp|edf)")
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"eco cone: {message}")
    sys.exit(1)


def register_key(name):
    """Register name without escapes and without the cell-type suffix."""
    name = name.lstrip("\\").strip()
    name = name.replace("\\[", "[").replace("\\]", "]")
    return re.sub(r"\$_.*$", "", name)


def matches(name, pattern):
    """Whether a register name matches a pattern in which only * is special."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def db_name(name):
    """Instance name as the database holds it."""
    name = name.lstrip("\\").strip()
    return name.replace("[", "\\[").replace("]", "\\]")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[{},]")


def expression_bits(text):
    """Net names of a connection, most significant first."""
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if "'" in token:
            fail(f"constant {token} in a connection is not handled")
        bits.append(token.lstrip("\\"))
    return bits


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}          # name -> master
        self.pins = {}           # name -> {pin: net}
        self.drivers = {}        # net -> (instance, pin) or ("port", name)
        self.inputs = set()
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not module:
            fail(f"{path} holds no module")
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    for bit in bits:
                        self.inputs.add(bit)
                        self.drivers[bit] = ("port", bit)
        body = text[module.end():]
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body, re.M | re.S):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            if master not in directions:
                fail(f"{path}: no LEF direction for {master} ({name})")
            self.cells[name] = master
            pins = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = expression_bits(expr)
                if len(bits) == 1 and pin in directions[master]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        fail(f"{path}: {net} has two drivers")
                    self.drivers[net] = (name, pin)
        if not self.cells:
            fail(f"{path} holds no cells")

    def registers(self):
        return {register_key(name): name for name, master in self.cells.items() if SEQUENTIAL.match(master)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--db-registers", required=True)
    parser.add_argument("--changed", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the views and netlists
    directions = read_lef_directions(args.lef)
    print(f"eco cone: reading {args.old}")
    old = Netlist(args.old, directions)
    print(f"eco cone: reading {args.new}")
    new = Netlist(args.new, directions)
    database = {}
    with open(args.db_registers) as file:
        for line in file:
            if line.strip():
                name, master = line.split()
                database[register_key(name)] = name
    print(f"eco cone: {len(old.cells)} cells in the released netlist, {len(new.cells)} in the new one, "
          f"{len(database)} registers in the database")

    # Classify the registers
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(database))
    dropped = sorted(set(database) - set(new_registers))
    unlisted = [name for name in added if not any(matches(name, pattern) for pattern in args.changed)]
    if unlisted:
        fail(f"{len(unlisted)} registers of the new netlist are neither in the database nor listed as changed, "
             f"such as {unlisted[0]}")
    missing_old = sorted(set(old_registers) - set(database))
    if missing_old:
        fail(f"{len(missing_old)} registers of the released netlist are not in the database, such as {missing_old[0]}")
    if dropped:
        print(f"eco cone: {len(dropped)} registers of the database are not in the new netlist: {' '.join(dropped)}")
    changed = sorted(name for name in new_registers
                     if any(matches(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(matches(name, pattern) for name in new_registers):
            fail(f"pattern {pattern} names no register of the new netlist")
    print(f"eco cone: {len(changed)} changed registers, {len(added)} of them new")

    # Follow each changed register's D input back to the boundary
    gates = []
    gate_set = set()
    boundary = {}
    for key in changed:
        instance = new_registers[key]
        if "D" not in new.pins[instance]:
            fail(f"{instance} has no D input")
        stack = [new.pins[instance]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.drivers.get(net)
            if driver is None:
                fail(f"net {net} in the cone of {key} has no driver")
            source, pin = driver
            if source == "port":
                boundary[net] = ("port", pin)
                continue
            master = new.cells[source]
            if SEQUENTIAL.match(master):
                boundary[net] = ("reg", source, pin)
                continue
            if not master.startswith("sg13g2_"):
                boundary[net] = ("macro", source, pin)
                continue
            if source not in gate_set:
                gate_set.add(source)
                gates.append(source)
            for input_pin, input_net in new.pins[source].items():
                if directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)

    # Nets to create: outputs of the gates and of the new registers
    created = {}
    for gate in gates:
        master = new.cells[gate]
        for pin, net in new.pins[gate].items():
            if directions[master].get(pin) == "OUTPUT":
                created[net] = f"{args.prefix}n{len(created)}"
    for key in added:
        instance = new_registers[key]
        master = new.cells[instance]
        for pin, net in new.pins[instance].items():
            if directions[master].get(pin) == "OUTPUT":
                created[net] = f"{args.prefix}n{len(created)}"

    # Map the boundary onto the database
    records = []
    for net, place in sorted(boundary.items()):
        if net in created:
            continue
        if place[0] == "port":
            records.append(("port", net, place[1]))
        elif place[0] == "reg":
            key = register_key(place[1])
            if key not in database:
                fail(f"register {key}, on the boundary of a cone, is in neither the database nor the new registers")
            records.append(("reg", net, database[key], place[2]))
        else:
            records.append(("macro", net, db_name(place[1]), place[2]))

    def target(net):
        if net in created:
            return created[net]
        if net in boundary:
            return net
        fail(f"net {net} is neither created nor on the boundary")

    # New registers, with the existing ones of the same clock and reset
    by_control = defaultdict(list)
    for key, instance in new_registers.items():
        if key in database:
            pins = new.pins[instance]
            by_control[(pins.get("CLK"), pins.get("RESET_B"))].append(key)
    groups = {}
    flops = []
    for key in added:
        instance = new_registers[key]
        pins = new.pins[instance]
        control = (pins.get("CLK"), pins.get("RESET_B"))
        if not by_control.get(control):
            fail(f"no existing register shares the clock and reset of {key}")
        groups.setdefault(control, f"{len(groups)}")
        flops.append(("flop", db_name(instance), new.cells[instance], key, groups[control]))

    # Write the patch
    with open(args.out, "w") as file:
        for net in sorted(created.values()):
            file.write(f"net\t{net}\n")
        for record in records:
            file.write("\t".join(record) + "\n")
        for index, gate in enumerate(gates):
            name = f"{args.prefix}g{index}"
            file.write(f"cell\t{name}\t{new.cells[gate]}\n")
            for pin, net in sorted(new.pins[gate].items()):
                file.write(f"pin\t{name}\t{pin}\t{target(net)}\n")
        for control, group in groups.items():
            names = sorted(database[name] for name in by_control[control])
            file.write("\t".join(["group", group] + names) + "\n")
        for flop in flops:
            file.write("\t".join(flop) + "\n")
            instance = new_registers[flop[3]]
            master = new.cells[instance]
            for pin, net in sorted(new.pins[instance].items()):
                if pin == "D" or directions[master].get(pin) == "OUTPUT":
                    file.write(f"pin\t{flop[1]}\t{pin}\t{target(net)}\n")
        for key in changed:
            if key in database:
                file.write(f"d\t{database[key]}\t{target(new.pins[new_registers[key]]['D'])}\n")
    masters = defaultdict(int)
    for gate in gates:
        masters[new.cells[gate]] += 1
    print(f"eco cone: {len(gates)} cone gates, {len(added)} new registers, {len(records)} boundary nets, "
          f"{len(created)} nets to create")
    print("eco cone: gates by cell " + " ".join(f"{master}:{count}" for master, count in sorted(masters.items())))
    print(f"eco cone: wrote {args.out}")


if __name__ == "__main__":
    main()
