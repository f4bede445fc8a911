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

Instance names are written as the database holds them (brackets
escaped).

A register that a pattern names counts as changed only where its D input's
function differs between the two netlists: both cones are evaluated on
4,096 random values of the registers, ports and macro pins on their
boundary, and where they agree on all of them, a SAT proof on a miter of
the two cones decides. A register whose cones are proved equal keeps its
released cone; one whose proof does not end in success is changed.
"""
import argparse
import os
import random
import re
import subprocess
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


def read_liberty_functions(paths):
    """Output pin functions of each cell, as Python expressions over a dict v."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", text):
                        fail(f"{path}: function {text} of {cell}/{pin} is not read")
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)
                    text = re.sub(r"\b1\b", "MASK", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(f"({text}) & MASK", f"{cell}/{pin}", "eval")
    return functions


WORD_BITS = 1024
WORDS = 4
MASK = (1 << WORD_BITS) - 1


def leaf_key(netlist, net):
    """Name of a cone boundary point that is the same in both netlists, or None."""
    driver = netlist.drivers.get(net)
    if driver is None:
        fail(f"net {net} of {netlist.path} has no driver")
    source, pin = driver
    if source == "port":
        return ("port", pin)
    master = netlist.cells[source]
    if SEQUENTIAL.match(master):
        return ("reg", register_key(source), pin)
    if not master.startswith("sg13g2_"):
        return ("macro", source, pin)
    return None


def cone_value(netlist, net, functions, leaves, memo):
    """Value of a net as a word of random patterns, from the boundary's values."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            memo[current] = leaves(key)
            stack.pop()
            continue
        source, pin = netlist.drivers[current]
        master = netlist.cells[source]
        if master not in functions or pin not in functions[master]:
            fail(f"no Liberty function for {master}/{pin} ({source})")
        inputs = {name: input_net for name, input_net in netlist.pins[source].items()
                  if name not in functions[master]}
        pending = [input_net for input_net in inputs.values() if input_net not in memo]
        if pending:
            stack.extend(pending)
            continue
        values = {name: memo[input_net] for name, input_net in inputs.items()}
        memo[current] = eval(functions[master][pin], {"MASK": MASK}, {"v": values})
        stack.pop()
    return memo[net]


def same_function(old, new, old_instance, new_instance, functions):
    """Whether two registers' D inputs agree on every random pattern."""
    for word in range(WORDS):
        values = {}

        def leaves(key):
            if key not in values:
                values[key] = random.Random(f"{word} {key}").getrandbits(WORD_BITS)
            return values[key]

        old_value = cone_value(old, old.pins[old_instance]["D"], functions, leaves, {})
        new_value = cone_value(new, new.pins[new_instance]["D"], functions, leaves, {})
        if old_value != new_value:
            return False
    return True


def cone_gates(netlist, net):
    """Gates of a net's fan-in cone up to the boundary, and the boundary's nets."""
    gates = []
    seen_gates = set()
    boundary = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if leaf_key(netlist, current) is not None:
            boundary.add(current)
            continue
        source, _ = netlist.drivers[current]
        if source not in seen_gates:
            seen_gates.add(source)
            gates.append(source)
        stack.extend(netlist.pins[source].values())
    return gates, boundary


def prove_same(pairs, old, new, liberty, work):
    """Prove by SAT which pairs of D inputs are equal; returns their names."""
    if not pairs:
        return set()
    leaves = {}
    wires = {}
    lines = []

    def wire(side, netlist, net):
        key = leaf_key(netlist, net)
        if key is not None:
            if key not in leaves:
                leaves[key] = f"l{len(leaves)}"
            return leaves[key]
        if (side, net) not in wires:
            wires[(side, net)] = f"{side}w{len(wires)}"
        return wires[(side, net)]

    outputs = []
    done = set()
    for index, (name, old_instance, new_instance) in enumerate(pairs):
        for side, netlist, instance in (("o", old, old_instance), ("n", new, new_instance)):
            d_net = netlist.pins[instance]["D"]
            gates, _ = cone_gates(netlist, d_net)
            for gate in gates:
                if (side, gate) in done:
                    continue
                done.add((side, gate))
                connections = ", ".join(f".{pin}({wire(side, netlist, pin_net)})"
                                        for pin, pin_net in sorted(netlist.pins[gate].items()))
                lines.append(f"  {netlist.cells[gate]} {side}g{len(done)} ({connections});")
        old_d = wire("o", old, old.pins[old_instance]["D"])
        new_d = wire("n", new, new.pins[new_instance]["D"])
        lines.append(f"  assign d{index} = {old_d} ^ {new_d};")
        outputs.append(f"d{index}")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "miter.v"), "w") as file:
        file.write("// Miter of released and new register inputs, written by scripts/eco_cone.py\n")
        ports = [f"input {name}" for name in leaves.values()] + [f"output {name}" for name in outputs]
        file.write("module eco_miter (\n  " + ",\n  ".join(ports) + "\n);\n")
        for name in wires.values():
            file.write(f"  wire {name};\n")
        file.write("\n".join(lines) + "\nendmodule\n")
    with open(os.path.join(work, "miter.ys"), "w") as file:
        for path in liberty:
            file.write(f"read_liberty -ignore_miss_func {path}\n")
        file.write("read_verilog miter.v\nhierarchy -top eco_miter\nflatten\nopt_clean\n")
        for output in outputs:
            file.write(f"tee -q -o proof_{output}.txt sat -prove {output} 0\n")
    result = subprocess.run(["yosys", "-q", "-s", "miter.ys"], cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the cone proof in {work} ended with {result.returncode}: {result.stderr.strip()[-400:]}")
    proved = set()
    for index, (name, _, _) in enumerate(pairs):
        path = os.path.join(work, f"proof_d{index}.txt")
        if not os.path.exists(path):
            fail(f"the cone proof wrote no {path}")
        text = open(path).read()
        if "SAT proof finished - no model found: SUCCESS!" in text:
            proved.add(name)
        elif "SAT proof finished - model found: FAIL!" not in text:
            fail(f"{path} holds no verdict")
    return proved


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
    parser.add_argument("--liberty", nargs="+", required=True)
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
    named = sorted(name for name in new_registers
                   if any(matches(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(matches(name, pattern) for name in new_registers):
            fail(f"pattern {pattern} names no register of the new netlist")

    # Keep the released cone of each named register whose function is unchanged
    functions = read_liberty_functions(args.liberty)
    candidates = [(name, old_registers[name], new_registers[name]) for name in named
                  if name in database and name in old_registers and
                  same_function(old, new, old_registers[name], new_registers[name], functions)]
    proved = prove_same(candidates, old, new, args.liberty, args.out + ".proof")
    kept = [name for name in named if name in proved]
    changed = [name for name in named if name not in proved]
    print(f"eco cone: {len(candidates)} registers agree on random values, {len(proved)} of them proved equal")
    print(f"eco cone: {len(named)} registers named, {len(kept)} of them with the released D function, "
          f"{len(changed)} changed, {len(added)} of them new")
    with open(args.out + ".kept", "w") as file:
        file.write("".join(f"{name}\n" for name in kept))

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
