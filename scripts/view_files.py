# Readers for the hand-off views

import re

EDGES = ("north", "south", "west", "east")


class ViewError(Exception):
    """A view file that cannot be read as far as the checks need it."""


def tokens(text):
    """Words and quoted strings of a LEF or DEF text, comments dropped."""
    text = re.sub(r"(?m)#.*$", "", text)
    return re.findall(r'"[^"]*"|[^\s;]+|;', text)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.properties = {}
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.properties = {}
        self.shapes = []


def read_lef(path):
    """The macros of a LEF file, with pins, obstructions and properties."""
    with open(path) as file:
        words = tokens(file.read())
    macros = {}
    at = 0

    def statement():
        nonlocal at
        start = at
        while at < len(words) and words[at] != ";":
            at += 1
        if at >= len(words):
            raise ViewError(f"{path}: statement {' '.join(words[start:start + 4])} has no end")
        at += 1
        return words[start:at - 1]

    def rects(layer_words, into):
        nonlocal at
        layer = None
        while at < len(words) and words[at] != "END":
            item = statement()
            if item[0] == "LAYER":
                layer = item[1]
            elif item[0] == "RECT":
                if layer is None or len(item) != 5:
                    raise ViewError(f"{path}: RECT {' '.join(item[1:])} outside a layer or not four numbers")
                into.append((layer, tuple(float(value) for value in item[1:5])))
            elif item[0] in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
                continue
            else:
                raise ViewError(f"{path}: {' '.join(item[:3])} in {layer_words} is not read")
        at += 1

    while at < len(words):
        word = words[at]
        if word == "PROPERTYDEFINITIONS":
            while at < len(words) and words[at:at + 2] != ["END", "PROPERTYDEFINITIONS"]:
                at += 1
            at += 2
        elif word == "MACRO":
            macro = Macro(words[at + 1])
            at += 2
            while words[at] != "END" or words[at + 1] != macro.name:
                if words[at] == "PIN":
                    pin = Pin(words[at + 1])
                    at += 2
                    while words[at] != "END" or words[at + 1] != pin.name:
                        if words[at] == "PORT":
                            at += 1
                            rects(f"PIN {pin.name}", pin.shapes)
                            continue
                        item = statement()
                        if item[0] == "DIRECTION":
                            pin.direction = item[1]
                        elif item[0] == "USE":
                            pin.use = item[1]
                        elif item[0] == "PROPERTY":
                            pin.properties[item[1]] = " ".join(item[2:]).strip('"')
                    at += 2
                    macro.pins[pin.name] = pin
                elif words[at] == "OBS":
                    at += 1
                    rects("OBS", macro.obstructions)
                else:
                    item = statement()
                    if item[0] == "SIZE":
                        macro.size = (float(item[1]), float(item[3]))
                    elif item[0] == "PROPERTY":
                        macro.properties[item[1]] = " ".join(item[2:]).strip('"')
            at += 2
            macros[macro.name] = macro
        else:
            at += 1
    if not macros:
        raise ViewError(f"{path} holds no macro")
    return macros


# DEF

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []


def read_def(path, components=None):
    """Units, die, pins and blockages of a DEF, and the components whose
    names match the given pattern. Wiring is not read."""
    layout = Layout()
    pattern = re.compile(components) if components else None
    section = None
    entry = []

    def place(item):
        words = tokens(" ".join(item))
        if section == "COMPONENTS":
            if pattern and pattern.match(words[1]):
                where = words.index("(")
                layout.components[words[1]] = (words[2], float(words[where + 1]) / layout.units,
                                               float(words[where + 2]) / layout.units, words[where + 4])
        elif section == "PINS":
            read_def_pin(path, layout, words)
        elif section == "BLOCKAGES":
            kind = words[1]
            layer = words[2] if kind == "LAYER" else None
            where = words.index("RECT")
            box = [float(words[where + offset]) / layout.units for offset in (2, 3, 6, 7)]
            layout.blockages.append((kind, layer, "SOFT" in words, tuple(box)))

    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    if len(numbers) != 4:
                        raise ViewError(f"{path}: DIEAREA is not one rectangle")
                    layout.die = tuple(number / layout.units for number in numbers)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS") and layout.pins:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if pattern is None and section == "COMPONENTS":
                continue
            entry += words
            if words[-1] == ";":
                place(entry)
                entry = []
    if layout.units is None or layout.die is None:
        raise ViewError(f"{path} has no units or no die area")
    if not layout.pins:
        raise ViewError(f"{path} has no pins")
    return layout


def read_def_pin(path, layout, words):
    """One PINS entry, with its shapes moved to the pin's placement."""
    name = words[1]
    pin = Pin(name)
    shapes = []
    placed = None
    at = 2
    while at < len(words):
        word = words[at]
        if word == "DIRECTION":
            pin.direction = words[at + 1]
        elif word == "USE":
            pin.use = words[at + 1]
        elif word == "LAYER":
            numbers = [float(value) / layout.units for value in words[at + 2:at + 12] if re.match(r"^-?\d+$", value)]
            shapes.append((words[at + 1], tuple(numbers[:4])))
        elif word in ("FIXED", "PLACED", "COVER"):
            placed = (float(words[at + 2]) / layout.units, float(words[at + 3]) / layout.units, words[at + 5])
            turn(path, name, placed, shapes, pin)
            shapes = []
        at += 1
    if shapes:
        raise ViewError(f"{path}: pin {name} has shapes but no placement")
    layout.pins[name] = pin


def turn(path, name, placed, shapes, pin):
    x, y, orient = placed
    if orient != "N":
        raise ViewError(f"{path}: pin {name} is placed {orient}, and only N is read")
    for layer, (llx, lly, urx, ury) in shapes:
        pin.shapes.append((layer, (x + llx, y + lly, x + urx, y + ury)))


# Liberty

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library group of a Liberty file, as nested groups."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    parts = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    at = 0

    def value_list():
        nonlocal at
        values = []
        depth = 0
        while True:
            part = parts[at]
            at += 1
            if part == "(":
                depth += 1
            elif part == ")":
                depth -= 1
                if depth == 0:
                    return values
            elif part != ",":
                values.append(part.strip('"'))

    def group(kind, name):
        nonlocal at
        found = Group(kind, name)
        while True:
            if at >= len(parts):
                raise ViewError(f"{path}: group {kind} {name} has no end")
            word = parts[at]
            if word == "}":
                at += 1
                return found
            at += 1
            if parts[at] == ":":
                at += 1
                found.attributes[word] = parts[at].strip('"')
                at += 1
                if parts[at] == ";":
                    at += 1
            elif parts[at] == "(":
                values = value_list()
                if at < len(parts) and parts[at] == "{":
                    at += 1
                    found.groups.append(group(word, values[0] if values else ""))
                else:
                    found.attributes.setdefault(word, values)
                    if at < len(parts) and parts[at] == ";":
                        at += 1
            else:
                raise ViewError(f"{path}: cannot read {word} {parts[at]}")

    try:
        while at < len(parts) and parts[at] != "library":
            at += 1
        if at >= len(parts):
            raise ViewError(f"{path} holds no library")
        at += 1
        name = value_list()
        if parts[at] != "{":
            raise ViewError(f"{path}: the library has no body")
        at += 1
        return group("library", name[0])
    except IndexError:
        raise ViewError(f"{path} ends before its groups close") from None


def numbers(text):
    return [float(value) for value in text.split(",")] if isinstance(text, str) else [float(value) for value in text]


def lookup(table, templates, at):
    """Value of a table of one or two indices at the points that the dict
    gives for its template's variables, by linear interpolation inside the
    table and extrapolation from its edge."""
    values = [numbers(row) for row in table.attributes["values"]]
    template = templates.get(table.name)
    if template is None:
        if len(values) == 1 and len(values[0]) == 1:
            return values[0][0]
        raise ViewError(f"table {table.kind} names no template that the library defines")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if variable not in at or index is None:
            raise ViewError(f"table {table.kind} runs over {variable}, for which no point is given")
        axes.append((numbers(index[0]), at[variable]))
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(axes[0][0], row, axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
    return interpolate(axes[0][0], column, axes[0][1])


def interpolate(index, values, at):
    if len(index) != len(values):
        raise ViewError(f"table of {len(values)} values on an index of {len(index)}")
    if len(index) == 1:
        return values[0]
    low = 0
    while low < len(index) - 2 and at > index[low + 1]:
        low += 1
    share = (at - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


# Pin order files and settings

def read_pin_file(path):
    """Groups of (edge, stretch, ports) in file order."""
    groups = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) < 3 or words[0] not in EDGES:
                raise ViewError(f"{path} line {number} is not an edge, a stretch and ports")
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


def read_settings(path):
    """The plain 'set name value' lines of a settings file."""
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    """The parts of a rectangle outside a hole, as up to four rectangles."""
    if not overlaps(box, hole):
        return [box]
    llx, lly, urx, ury = box
    parts = []
    if lly < hole[1]:
        parts.append((llx, lly, urx, hole[1]))
    if ury > hole[3]:
        parts.append((llx, hole[3], urx, ury))
    low, high = max(lly, hole[1]), min(ury, hole[3])
    if llx < hole[0]:
        parts.append((llx, low, hole[0], high))
    if urx > hole[2]:
        parts.append((hole[2], low, urx, high))
    return parts


def side(box, die, reach=1.0):
    """The edge of the die that a pin shape touches, or None."""
    touching = []
    if box[3] >= die[3] - reach:
        touching.append("north")
    if box[1] <= die[1] + reach:
        touching.append("south")
    if box[0] <= die[0] + reach:
        touching.append("west")
    if box[2] >= die[2] - reach:
        touching.append("east")
    return touching[0] if len(touching) == 1 else None
