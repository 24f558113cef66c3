"""Readers shared by the ECO scripts: Liberty cell functions, gate netlists and DEF."""

import gzip
import itertools
import re
from pathlib import Path


class InputError(Exception):
    """An input that is missing or can't be read."""


def plain_name(name):
    """A name without Verilog or DEF escapes, as both files give it."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False
        self.area = 0.0
        self.table = None

    @property
    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        bus = pin.split("[", 1)[0]
        return self.directions.get(bus)


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path, "rb") as handle:
        magic = handle.read(2)
    if magic == b"\x1f\x8b":
        return gzip.open(path, "rt", errors="replace")
    return open(path, "rt", errors="replace")


def read_liberty(paths, macros=()):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{")
    for path in paths:
        with open_text(path) as text:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in text:
                match = group.match(line)
                if match:
                    kind, name = match[1], match[2].strip()
                    if kind == "cell":
                        cell = Cell(name)
                        cell.macro = name in macros
                        cells[name] = cell
                        cell_depth = depth + 1
                    elif cell is not None and pin is None:
                        pin = name
                        pin_depth = depth + 1
                elif cell is not None:
                    stripped = line.strip()
                    if pin is not None and stripped.startswith("direction"):
                        cell.directions[pin] = stripped.split(":", 1)[1].strip(" ;\"")
                    elif pin is not None and stripped.startswith("function") and depth == pin_depth:
                        cell.functions[pin] = stripped.split(":", 1)[1].strip().strip(";").strip().strip("\"")
                    elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                        cell.sequential = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                        cell.sequential = True
                    elif stripped.startswith("area") and depth == cell_depth:
                        cell.area = float(stripped.split(":", 1)[1].strip(" ;"))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    if not cells:
        raise InputError("no Liberty cell was read")
    for cell in cells.values():
        if not cell.sequential and not cell.macro:
            cell.table = truth_tables(cell)
    return cells


def evaluate(expression, values):
    """Value of a Liberty function for input values, by a small recursive parser."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = alternatives()
            if take() != ")":
                raise InputError(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise InputError(f"unknown pin {token} in {expression}")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = product() != value
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = alternatives()
    if position != len(tokens):
        raise InputError(f"unparsed function {expression}")
    return result


def truth_tables(cell):
    inputs = cell.inputs
    tables = {}
    for output, function in cell.functions.items():
        if cell.direction(output) != "output":
            continue
        bits = 0
        for index, combination in enumerate(itertools.product((False, True), repeat=len(inputs))):
            if evaluate(function, dict(zip(inputs, combination))):
                bits |= 1 << index
        tables[output] = bits
    return tables


def swapped_table(table, count, first, second):
    """The truth table with inputs first and second exchanged (index bit count-1-i is input i)."""
    result = 0
    for index in range(1 << count):
        if table >> index & 1:
            bit_first = index >> (count - 1 - first) & 1
            bit_second = index >> (count - 1 - second) & 1
            swapped = index & ~(1 << (count - 1 - first)) & ~(1 << (count - 1 - second))
            swapped |= bit_first << (count - 1 - second) | bit_second << (count - 1 - first)
            result |= 1 << swapped
    return result


def symmetry_groups(cell):
    """Inputs that can be exchanged without changing any output, as lists of pins."""
    inputs = cell.inputs
    count = len(inputs)
    groups = []
    for index, pin in enumerate(inputs):
        for group in groups:
            other = inputs.index(group[0])
            if all(swapped_table(table, count, index, other) == table for table in cell.table.values()):
                group.append(pin)
                break
        else:
            groups.append([pin])
    return groups


# gate netlists

class Instance:
    __slots__ = ("name", "master", "pins", "location", "status", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.location = None
        self.status = None
        self.orient = None


class Design:
    def __init__(self):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.nets = {}

    def connect(self, instance, pin, net):
        instance.pins[pin] = net
        self.nets.setdefault(net, []).append((instance.name, pin))


def expand_range(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_verilog(path):
    """The top module of a flat gate netlist: ports, and instances with their pin nets."""
    design = Design()
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one module, found {len(modules)}")
    body = modules[0]
    token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")
    statements = []
    current = []
    header_done = False
    for word in token.findall(body):
        current.append(word)
        if word == ";":
            if not header_done:
                header_done = True
                current = []
                continue
            statements.append(current)
            current = []
    ranges = {}
    for words in statements:
        if words[0] in ("input", "output", "wire", "inout"):
            kind = words[0]
            rest = [word for word in words[1:-1] if word != "wire"]
            bounds = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                bounds = (high, low)
                rest = rest[close + 1:]
            for name in (word for word in rest if word != ","):
                name = plain_name(name)
                if bounds:
                    ranges[name] = bounds
                if kind == "input":
                    design.inputs.update(expand_range(name, ranges))
                elif kind == "output":
                    design.outputs.update(expand_range(name, ranges))
            continue
        if words[0] == "assign":
            raise InputError(f"{path}: assign statements are not read ({' '.join(words[:6])})")
        master = words[0]
        name = plain_name(words[1])
        instance = Instance(name, master)
        position = 3
        while position < len(words):
            if words[position] != ".":
                position += 1
                continue
            pin = words[position + 1]
            depth = 0
            position += 2
            expression = []
            while True:
                word = words[position]
                if word == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                expression.append(word)
                position += 1
            bits = expression_bits(expression, ranges)
            if len(bits) == 1:
                if bits[0] is not None:
                    design.connect(instance, pin, bits[0])
            else:
                for index, bit in enumerate(reversed(bits)):
                    if bit is not None:
                        design.connect(instance, f"{pin}[{index}]", bit)
        design.instances[name] = instance
    return design


def expression_bits(words, ranges):
    """Nets of an expression, most significant first; None for an open pin."""
    if not words:
        return [None]
    if words[0] == "{":
        bits = []
        items = []
        current = []
        for word in words[1:-1]:
            if word == ",":
                items.append(current)
                current = []
            else:
                current.append(word)
        items.append(current)
        for item in items:
            bits.extend(expression_bits(item, ranges))
        return bits
    if "'" in words[0]:
        width, value = words[0].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0]]
        number = int(value[1:], base)
        return [f"1'b{number >> bit & 1}" for bit in reversed(range(int(width)))]
    name = plain_name(words[0])
    if len(words) >= 4 and words[1] == "[":
        if words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [f"{name}[{words[2]}]"]
    return expand_range(name, ranges)


def read_def(path, placement_only=False):
    """Components with master, status and place, die area and pins; nets unless placement_only."""
    design = Design()
    design.die = None
    design.pins = {}
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
    net_name = None
    open_list = False
    declared = {}
    ended = False
    with open_text(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DIEAREA"):
                    design.die = line.strip()
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    design.dbu = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                    declared["components"] = int(line.split()[1])
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    declared["nets"] = int(line.split()[1])
                    if not placement_only:
                        section = "nets"
                elif line.startswith("END DESIGN"):
                    ended = True
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = component.match(line)
                if match:
                    instance = Instance(plain_name(match[1]), match[2])
                    status = place.search(match[3])
                    if status:
                        instance.status = status[1]
                        if status[2] is not None:
                            instance.location = (int(status[2]), int(status[3]))
                            instance.orient = status[4]
                    design.instances[instance.name] = instance
                elif line.strip().startswith("+") and design.instances:
                    status = place.search(line)
                    if status:
                        instance = list(design.instances.values())[-1]
                        instance.status = status[1]
                        if status[2] is not None:
                            instance.location = (int(status[2]), int(status[3]))
                            instance.orient = status[4]
            elif section == "pins":
                stripped = line.strip()
                if stripped.startswith("- "):
                    words = stripped.split()
                    net_name = plain_name(words[1])
                    design.pins[net_name] = {"net": plain_name(words[4]) if len(words) > 4 and words[3] == "NET" else net_name}
                    pin_record = design.pins[net_name]
                else:
                    pin_record = design.pins.get(net_name)
                if net_name is not None:
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", stripped)
                    if direction:
                        pin_record["direction"] = direction[1]
                        if direction[1] == "INPUT":
                            design.inputs.add(net_name)
                        elif direction[1] == "OUTPUT":
                            design.outputs.add(net_name)
                    for key in ("PLACED", "FIXED"):
                        spot = re.search(rf"\+\s+{key}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", stripped)
                        if spot:
                            pin_record["place"] = (int(spot[1]), int(spot[2]), spot[3])
                    layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    if layer:
                        pin_record.setdefault("shapes", []).append(layer.groups())
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net_name = plain_name(stripped.split()[1])
                    design.nets.setdefault(net_name, [])
                    open_list = True
                if net_name is not None and open_list:
                    head = stripped.split("+", 1)[0]
                    if head.startswith("- "):
                        head = head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if inst == "PIN":
                            design.nets[net_name].append(("PIN", plain_name(pin)))
                            continue
                        instance = design.instances.get(plain_name(inst))
                        if instance is None:
                            raise InputError(f"{path}: net {net_name} names an unknown component {inst}")
                        instance.pins[plain_name(pin)] = net_name
                        design.nets[net_name].append((instance.name, plain_name(pin)))
                    if "+" in stripped:
                        open_list = False
                if stripped.endswith(";"):
                    net_name = None
    if design.die is None or not design.instances:
        raise InputError(f"{path}: no die area or no components")
    if not ended or "nets" not in declared:
        raise InputError(f"{path}: the file ends before its nets and END DESIGN")
    if declared.get("components") != len(design.instances):
        raise InputError(f"{path}: {len(design.instances)} components read of {declared.get('components')} declared")
    if not placement_only and declared["nets"] != len(design.nets):
        raise InputError(f"{path}: {len(design.nets)} nets read of {declared['nets']} declared")
    return design


def python_expression(expression, inputs):
    """A Liberty function as a Python expression over bit-parallel words v[i] of the inputs."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(~{primary()})"
        elif token == "(":
            value = alternatives()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "m"
        else:
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return alternatives()


def word_function(cell, pin):
    """A function of (v, m) that evaluates an output on bit-parallel input words under mask m."""
    text = python_expression(cell.functions[pin], cell.inputs)
    return eval(f"lambda v, m: ({text}) & m")  # noqa: S307 - the text is built above from Liberty tokens
