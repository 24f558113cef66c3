#!/usr/bin/env python3
"""Find the logic that a resynthesized netlist changes against a routed layout and plan its edit.

Registers, macros, clock gates and ports keep their names in both designs, while gates and nets
don't. Every net gets a structural signature from these named sources, through buffers and
inverter pairs, with the inputs of symmetric pins sorted. A net of the new netlist whose
signature the layout also has is already built. The rest are traced back from the named
endpoints: a gate of the same function that drives the same endpoint in the layout is kept and
rewired, and a gate with no such partner is built from a spare cell of its function or placed
anew. Layout gates that nothing live reads any more are removed.
"""

import argparse
import math
import random
import re
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_design import InputError, read_def, read_liberty, read_verilog, symmetry_groups, word_function  # noqa: E402


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


class View:
    """One design with the kind of each instance, the driver of each net and net signatures."""

    def __init__(self, design, cells, spare_pattern=None):
        self.design = design
        self.cells = cells
        self.kind = {}
        self.driver = {}
        self.keys = {}
        spare = re.compile(spare_pattern) if spare_pattern else None
        for name, instance in design.instances.items():
            cell = cells.get(instance.master)
            if cell is None or (not cell.directions):
                kind = "physical"
            elif cell.macro:
                kind = "macro"
            elif cell.sequential:
                kind = "register"
            elif not cell.outputs:
                kind = "physical"
            elif not cell.inputs:
                kind = "tie"
            elif len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.table[cell.outputs[0]] == 0b10:
                kind = "buffer"
            else:
                kind = "gate"
            if spare is not None and spare.match(name):
                kind = "spare" if kind not in ("physical",) else kind
            self.kind[name] = kind
            if kind in ("register", "macro"):
                self.keys[register_key(name)] = name
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                if cell.direction(pin) == "output" and not net.startswith("1'b"):
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.signature = {}
        self.table = None
        self.substitute = None
        self.port_of_net = {}
        for port, record in getattr(design, "pins", {}).items():
            self.port_of_net[record["net"]] = port
        for port in design.inputs | design.outputs:
            self.port_of_net.setdefault(port, port)

    def cell(self, name):
        return self.cells[self.design.instances[name].master]

    def source(self, net):
        """The named source of a net that no gate drives, or None."""
        if net.startswith("1'b"):
            return ("K", net[-1])
        if net not in self.driver:
            port = self.port_of_net.get(net)
            if port is not None and port in self.design.inputs:
                return ("P", port)
            return ("U", net)
        name, pin = self.driver[net]
        kind = self.kind[name]
        if kind in ("register", "macro"):
            return ("R", register_key(name), pin)
        if kind == "spare":
            return ("S", name, pin)
        if kind == "tie":
            return ("K", "1" if self.cell(name).table[pin] else "0")
        return None

    def simulate(self, patterns):
        """Bit-parallel values of every net under the shared source patterns."""
        self.vector = {}
        for net in list(self.driver) + list(self.port_of_net):
            if net in self.vector:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.vector:
                    stack.pop()
                    continue
                source = self.source(current)
                if source is not None:
                    self.vector[current] = patterns.value(source)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                instance = self.design.instances[name]
                cell = self.cell(name)
                nets = [instance.pins.get(input_pin) for input_pin in cell.inputs]
                pending = [source_net for source_net in nets if source_net is not None and source_net not in self.vector]
                if pending:
                    stack.extend(pending)
                    continue
                values = [self.vector[source_net] if source_net is not None else 0 for source_net in nets]
                self.vector[current] = functions(cell, pin)(values, patterns.mask)
                stack.pop()

    def root(self, net):
        """The net behind any buffers."""
        seen = 0
        while net in self.driver:
            name, pin = self.driver[net]
            if self.kind[name] != "buffer":
                break
            instance = self.design.instances[name]
            source = instance.pins.get(self.cell(name).inputs[0])
            if source is None:
                break
            net = source
            seen += 1
            if seen > 1000:
                raise InputError(f"buffer loop at {net}")
        return net

    def sig(self, net):
        """Signature id of a net, computed without recursion."""
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            value, pending = self._compose(current)
            if pending:
                stack.extend(pending)
                if len(stack) > 2_000_000:
                    raise InputError("combinational loop in signatures")
                continue
            if self.substitute is not None:
                value = self.substitute(current, value)
            self.signature[current] = value
            stack.pop()
        return self.signature[net]

    def _id(self, value):
        return self.table.identify(value)

    def _compose(self, net):
        if net.startswith("1'b"):
            return self._id(("K", net[-1])), []
        if net not in self.driver:
            port = self.port_of_net.get(net)
            if port is not None and port in self.design.inputs:
                return self._id(("P", port)), []
            return self._id(("U", net)), []
        name, pin = self.driver[net]
        kind = self.kind[name]
        if kind in ("register", "macro"):
            return self._id(("R", register_key(name), pin)), []
        if kind == "spare":
            return self._id(("S", name, pin)), []
        cell = self.cell(name)
        if kind == "tie":
            return self._id(("K", "1" if cell.table[pin] else "0")), []
        instance = self.design.instances[name]
        inputs = cell.inputs
        nets = [instance.pins.get(source) for source in inputs]
        pending = [source for source in nets if source is not None and source not in self.signature]
        if pending:
            return None, pending
        values = [self.signature[source] if source is not None else self._id(("open",)) for source in nets]
        if kind == "buffer":
            return values[0], []
        table = cell.table[pin]
        if len(inputs) == 1 and table == 0b01:
            inner = self.table.values[values[0]]
            if inner[0] == "N":
                return inner[1], []
            return self._id(("N", values[0])), []
        groups = symmetry_cached(cell)
        arguments = tuple(tuple(sorted(values[inputs.index(source)] for source in group)) for group in groups)
        return self._id(("G", function_key(cell, pin), arguments)), []



class Interner:
    """Ids for signature tuples, shared by both designs so that equal ids mean equal structures."""

    def __init__(self):
        self.ids = {}
        self.values = []

    def identify(self, value):
        identifier = self.ids.get(value)
        if identifier is None:
            identifier = len(self.values)
            self.ids[value] = identifier
            self.values.append(value)
        return identifier


_symmetry = {}
_functions = {}


def functions(cell, pin):
    key = (cell.name, pin)
    if key not in _functions:
        _functions[key] = word_function(cell, pin)
    return _functions[key]


class Patterns:
    """Source values: uniform draws, draws around one shared bit, and draws around a bit shared by
    each bit index, so that wide equality and window compares are true in some patterns."""

    def __init__(self, count=1024, seed=1):
        self.count = count
        self.mask = (1 << count) - 1
        self.seed = seed
        self.memory = {}
        generator = random.Random(seed)
        self.common = generator.getrandbits(count)
        self.by_index = {}
        quarter = count // 4
        self.uniform_part = (1 << quarter) - 1
        self.common_part = ((1 << (2 * quarter)) - 1) ^ self.uniform_part
        self.index_part = self.mask ^ self.uniform_part ^ self.common_part

    def value(self, source):
        if source in self.memory:
            return self.memory[source]
        if source[0] == "K":
            value = self.mask if source[1] == "1" else 0
        else:
            text = "|".join(str(part) for part in source)
            generator = random.Random(zlib.crc32(text.encode()) ^ self.seed)
            uniform = generator.getrandbits(self.count)
            flips = generator.getrandbits(self.count) & generator.getrandbits(self.count) \
                & generator.getrandbits(self.count) & generator.getrandbits(self.count) & generator.getrandbits(self.count)
            found = re.findall(r"\[(\d+)\]", text)
            index = int(found[-1]) if found else -1
            if index not in self.by_index:
                self.by_index[index] = random.Random(index * 7919 + self.seed).getrandbits(self.count)
            value = (uniform & self.uniform_part) | ((self.common ^ flips) & self.common_part) \
                | ((self.by_index[index] ^ flips) & self.index_part)
        self.memory[source] = value
        return value

    def informative(self, value):
        return value != 0 and value != self.mask


def symmetry_cached(cell):
    if cell.name not in _symmetry:
        _symmetry[cell.name] = symmetry_groups(cell)
    return _symmetry[cell.name]


def function_key(cell, pin):
    groups = symmetry_cached(cell)
    shape = tuple(tuple(cell.inputs.index(source) for source in group) for group in groups)
    return (len(cell.inputs), cell.table[pin], shape)


def gate_key(cell):
    return tuple(sorted((pin, function_key(cell, pin)) for pin in cell.outputs))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen-def", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path, help="synthesized netlist of the changed RTL")
    parser.add_argument("--frozen-netlist", required=True, type=Path, help="synthesized netlist of the frozen layout")
    parser.add_argument("--libraries", required=True, type=Path, help="file of Liberty paths, one a line")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--spares", default=r"spare_.*", help="pattern of spare cell names")
    parser.add_argument("--spare-radius", type=float, default=30.0, help="um from a new gate's place to a spare that may serve it")
    parser.add_argument("--allow-new-registers", action="store_true")
    parser.add_argument("--rewire", action="store_true",
                        help="keep and rewire layout gates of the same function; unsafe where another reader needs their old value")
    parser.add_argument("--patterns", type=int, default=8192, help="simulated patterns, a multiple of 4")
    parser.add_argument("--suspect", type=Path, help="registers that an equivalence check found changed, one a line")
    parser.add_argument("--inserted-port", action="append", default=[], help="pattern of outputs that the layout rewired (scan)")
    parser.add_argument("--plan", required=True, type=Path, help="edit list for the layout")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    try:
        libraries = [line.strip() for line in args.libraries.read_text().splitlines() if line.strip()]
        cells = read_liberty(libraries, macros=set(args.macro))
        frozen_design = read_def(args.frozen_def)
        new_design = read_verilog(args.netlist)
        for name, instance in new_design.instances.items():
            if instance.master not in cells:
                raise InputError(f"the netlist's {name} is a {instance.master}, which no library holds")
        reference_design = read_verilog(args.frozen_netlist)
        plan(args, cells, frozen_design, new_design, reference_design)
    except InputError as error:
        print(f"eco-patch: FAIL {error}", file=sys.stderr)
        return 1
    return 0


def plan(args, cells, frozen_design, new_design, reference_design):
    frozen = View(frozen_design, cells, args.spares)
    new = View(new_design, cells)
    frozen.table = new.table = Interner()
    dbu = frozen_design.dbu

    # Signatures of the layout, then of the frozen netlist, where a net whose structure the layout
    # lacks takes the signature of a layout net with the same simulated values. The layout is proved
    # equal to the frozen netlist, so values pair their nets; values that never change under the
    # patterns say too little and pair nothing. The new netlist is then compared by structure alone,
    # with the frozen netlist's pairs, because a changed function can give the same values as the
    # old one where its difference is rare.
    reference = View(reference_design, cells)
    reference.table = frozen.table
    patterns = Patterns(args.patterns)
    frozen.simulate(patterns)
    reference.simulate(patterns)
    for net in frozen.driver:
        frozen.sig(net)
    known = set(frozen.signature.values())
    by_vector = {}
    for net in frozen.driver:
        if frozen.root(net) == net and frozen.kind[frozen.driver[net][0]] not in ("spare",):
            value = frozen.vector[net]
            if patterns.informative(value):
                by_vector.setdefault(value, net)
    matched_by_value = Counter()
    paired = {}

    def substitute_reference(net, value):
        if value in known:
            return value
        vector = reference.vector.get(net)
        if vector is not None and patterns.informative(vector) and vector in by_vector:
            matched_by_value["nets"] += 1
            paired[value] = frozen.signature[by_vector[vector]]
            return paired[value]
        return value

    reference.substitute = substitute_reference
    for net in reference.driver:
        reference.sig(net)

    # The new netlist is paired by structure first, and by values only outside the fan-in of
    # registers that an equivalence check found changed by such a pairing (--suspect).
    new.simulate(patterns)
    suspects = set()
    for line in (args.suspect.read_text().splitlines() if args.suspect else []):
        words = line.split()
        if words:
            suspects.add(register_key(words[-1].split("/")[0]))
    strict = new_fanin(new, [name for key, name in new.keys.items() if key in suspects])

    def substitute_new(net, value):
        if value in known:
            return value
        if value in paired:
            return paired[value]
        vector = new.vector.get(net)
        if net not in strict and vector is not None and patterns.informative(vector) and vector in by_vector:
            matched_by_value["new nets"] += 1
            return frozen.signature[by_vector[vector]]
        return value

    new.substitute = substitute_new
    for net in new.driver:
        new.sig(net)

    by_signature = defaultdict(list)
    for net in frozen.driver:
        if frozen.root(net) == net and frozen.kind[frozen.driver[net][0]] != "spare":
            by_signature[frozen.signature[net]].append(net)
    for net, port in frozen.port_of_net.items():
        if port in frozen_design.inputs:
            by_signature[frozen.sig(net)].append(net)
    new_signatures = set(new.signature.values())

    def unchanged(reference_net, net):
        """An endpoint whose function is the frozen netlist's, which the layout already has."""
        if reference_net is None or net is None:
            return False
        return reference.sig(reference_net) == new.sig(net)

    # endpoints: register, clock gate and macro inputs, and output ports
    endpoints = []
    new_registers = []
    for key, name in new.keys.items():
        old_name = frozen.keys.get(key)
        if old_name is None:
            new_registers.append(name)
            continue
        instance = new_design.instances[name]
        old_instance = frozen_design.instances[old_name]
        for pin, net in instance.pins.items():
            if new.cell(name).direction(pin) != "input":
                continue
            if pin not in frozen.cell(old_name).directions and pin.split("[")[0] not in frozen.cell(old_name).directions:
                raise InputError(f"{old_name} has no pin {pin}")
            reference_name = reference.keys.get(key)
            reference_net = reference.design.instances[reference_name].pins.get(pin) if reference_name else None
            endpoints.append(((old_name, pin), net, old_instance.pins.get(pin), unchanged(reference_net, net)))
    removed_registers = sorted(name for key, name in frozen.keys.items() if key not in new.keys)
    inserted = [re.compile(pattern) for pattern in args.inserted_port]
    for port in sorted(new_design.outputs):
        if any(pattern.fullmatch(port) for pattern in inserted):
            continue
        old_net = next((net for net, loads in frozen_design.nets.items() if ("PIN", port) in loads), None)
        if old_net is None:
            raise InputError(f"the layout has no net on output {port}")
        endpoints.append((("PIN", port), port, old_net, unchanged(port if port in reference_design.outputs else None, port)))
    if new_registers and not args.allow_new_registers:
        raise InputError(f"the change adds {len(new_registers)} registers ({', '.join(sorted(new_registers)[:5])}), "
                         "which would need spare flops and a place in a scan chain")

    def canonical(net):
        while net in new.driver and new.kind[new.driver[net][0]] == "buffer":
            name = new.driver[net][0]
            net = new_design.instances[name].pins[new.cell(name).inputs[0]]
        return net

    # tracing from the endpoints
    realized = {}
    owner = {}
    claimed = {}
    built = {}
    queue = [(canonical(net), frozen.root(old) if old else None) for _, net, old, same in endpoints if not same]
    while queue:
        net, hint = queue.pop()
        if net in realized or net in built:
            continue
        signature = new.signature.get(net) if net in new.driver else new.sig(net)
        if signature in by_signature:
            candidates = by_signature[signature]
            realized[net] = hint if hint in candidates else candidates[0]
            continue
        if net not in new.driver:
            raise InputError(f"new net {net} has no driver and no match")
        name, pin = new.driver[net]
        if new.kind[name] in ("register", "macro"):
            raise InputError(f"register {name} of the netlist has no match in the layout")
        cell = new.cell(name)
        old_gate = None
        if args.rewire and hint is not None and hint in frozen.driver and hint not in owner:
            candidate, old_pin = frozen.driver[hint]
            if (frozen.kind[candidate] == "gate" and candidate not in claimed and old_pin == pin
                    and gate_key(frozen.cell(candidate)) == gate_key(cell)
                    and frozen.signature[hint] not in new_signatures):
                old_gate = candidate
        instance = new_design.instances[name]
        if old_gate is not None:
            claimed[old_gate] = name
            for output in cell.outputs:
                output_net = instance.pins.get(output)
                old_output = frozen_design.instances[old_gate].pins.get(output)
                if output_net is not None:
                    realized[canonical(output_net)] = old_output
                    if old_output is not None:
                        owner[old_output] = output_net
            pairs = pair_inputs(cell, instance, frozen.cell(old_gate), frozen_design.instances[old_gate], new, frozen)
            for new_input, old_input in pairs:
                queue.append((canonical(new_input), frozen.root(old_input) if old_input else None))
        else:
            built[net] = name
            for output in cell.outputs:
                output_net = instance.pins.get(output)
                if output_net is not None:
                    built[canonical(output_net)] = name
            for source in cell.inputs:
                source_net = instance.pins.get(source)
                if source_net is not None:
                    queue.append((canonical(source_net), None))

    # names for the new gates and their nets
    new_gates = sorted(set(built.values()), key=lambda name: (len(name), name))
    gate_names = {name: f"eco_gate_{index}" for index, name in enumerate(new_gates)}
    net_names = {}
    for name in new_gates:
        for output in new.cell(name).outputs:
            net = new_design.instances[name].pins.get(output)
            if net is not None:
                net_names[canonical(net)] = f"eco_net_{len(net_names)}"

    def target(net):
        net = canonical(net)
        if net in realized:
            return realized[net]
        return net_names[net]

    def settled(old_net, net):
        """True where an old pin on old_net already carries the new net's value."""
        net = canonical(net)
        if old_net is None:
            return False
        root = frozen.root(old_net)
        if net in realized and root == realized[net]:
            return True
        if net in realized and net in new.signature and frozen.signature.get(root, frozen.sig(root)) == new.signature[net] \
                and new.signature[net] in by_signature:
            return True
        return False

    connections = []
    for old_gate, name in claimed.items():
        instance = new_design.instances[name]
        pairs = pair_inputs(new.cell(name), instance, frozen.cell(old_gate), frozen_design.instances[old_gate], new, frozen,
                            with_pins=True)
        for new_net, old_pin, old_net in pairs:
            if not settled(old_net, new_net):
                connections.append((old_gate, old_pin, target(new_net)))
    for (inst, pin), net, old_net, same in endpoints:
        if same or settled(old_net, net):
            continue
        if inst == "PIN":
            buffer_pin = last_buffer_input(frozen, old_net)
            if buffer_pin is None:
                raise InputError(f"output {pin} changes but has no buffer whose input can be moved")
            connections.append((*buffer_pin, target(net)))
        else:
            connections.append((inst, pin, target(net)))

    # spares first, then new cells, each near the cells it connects
    gate_of_net = {}
    for name in new_gates:
        for output in new.cell(name).outputs:
            if output in new_design.instances[name].pins:
                gate_of_net[net_names[canonical(new_design.instances[name].pins[output])]] = name
    places = defaultdict(list)
    neighbours = defaultdict(set)
    for name in new_gates:
        instance = new_design.instances[name]
        for source in new.cell(name).inputs:
            if source not in instance.pins:
                continue
            net = target(instance.pins[source])
            if net in gate_of_net:
                neighbours[name].add(gate_of_net[net])
                neighbours[gate_of_net[net]].add(name)
            elif net in frozen.driver:
                places[name].append(frozen_design.instances[frozen.driver[net][0]].location)
    for inst, pin, net in connections:
        if net in gate_of_net:
            places[gate_of_net[net]].append(frozen_design.instances[inst].location)

    centres = {}
    for _ in range(len(new_gates) + 1):
        progress = False
        for name in new_gates:
            if name in centres:
                continue
            points = [point for point in places[name] if point is not None]
            points += [centres[other] for other in neighbours[name] if other in centres]
            if points:
                centres[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                progress = True
        if not progress:
            break
    unplaced = [name for name in new_gates if name not in centres]
    if unplaced:
        raise InputError(f"{len(unplaced)} new gates connect to no placed cell, such as {unplaced[0]}")

    spares = defaultdict(list)
    for name, kind in frozen.kind.items():
        if kind == "spare" and frozen.cell(name).inputs and frozen.cell(name).outputs and not frozen.cell(name).sequential:
            spares[gate_key(frozen.cell(name))].append(name)
    used_spares = {}
    creations = []
    radius = args.spare_radius * dbu
    for name in new_gates:
        centre = centres[name]
        ranked = sorted((spare for spare in spares[gate_key(new.cell(name))] if spare not in used_spares.values()),
                        key=lambda spare: distance(frozen_design.instances[spare].location, centre))
        if ranked and distance(frozen_design.instances[ranked[0]].location, centre) <= radius:
            used_spares[name] = ranked[0]
        else:
            creations.append((name, centre))

    # dead gates: what no live pin reaches once the edits are made
    final_pins = {name: dict(instance.pins) for name, instance in frozen_design.instances.items()}
    for inst, pin, net in connections:
        final_pins[inst][pin] = net
    live = set()
    stack = []
    for name, kind in frozen.kind.items():
        if kind in ("register", "macro", "spare"):
            stack.extend(net for pin, net in final_pins[name].items() if frozen.cell(name).direction(pin) == "input")
    output_nets = [net for net, loads in frozen_design.nets.items() if any(load[0] == "PIN" and load[1] in frozen_design.outputs for load in loads)]
    stack.extend(output_nets)
    new_inputs = []
    for name in new_gates:
        instance = new_design.instances[name]
        for source in new.cell(name).inputs:
            if source in instance.pins:
                new_inputs.append(target(instance.pins[source]))
    stack.extend(new_inputs)
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets or net not in frozen.driver:
            continue
        seen_nets.add(net)
        name, _ = frozen.driver[net]
        if name in live:
            continue
        live.add(name)
        if frozen.kind[name] in ("gate", "buffer", "tie"):
            stack.extend(net for pin, net in final_pins[name].items() if frozen.cell(name).direction(pin) == "input")
    removals = sorted(name for name, kind in frozen.kind.items() if kind in ("gate", "buffer", "tie") and name not in live)

    # edit list
    lines = []
    for name in sorted(used_spares):
        lines.append(f"spare {used_spares[name]}")
    for name, centre in creations:
        lines.append(f"create {gate_names[name]} {new_design.instances[name].master} {centre[0] / dbu:.3f} {centre[1] / dbu:.3f}")
    for net in sorted(net_names.values(), key=lambda text: int(text.rsplit("_", 1)[1])):
        lines.append(f"net {net}")
    for name in new_gates:
        instance = new_design.instances[name]
        cell = new.cell(name)
        placed = used_spares.get(name, gate_names[name])
        placed_cell = frozen.cell(placed) if placed in used_spares.values() else cell
        pin_map = dict(zip(cell.inputs, placed_cell.inputs))
        pin_map.update(dict(zip(cell.outputs, placed_cell.outputs)))
        for pin in cell.inputs + cell.outputs:
            if pin in instance.pins:
                lines.append(f"connect {placed} {pin_map[pin]} {target(instance.pins[pin])}")
    for inst, pin, net in connections:
        lines.append(f"connect {inst} {pin} {net}")
    for name in removals:
        lines.append(f"remove {name}")
    args.plan.parent.mkdir(parents=True, exist_ok=True)
    args.plan.write_text("\n".join(lines) + "\n")

    # report
    rewired = Counter(inst for inst, _, _ in connections)
    report = [
        f"frozen layout: {len(frozen_design.instances)} components, {sum(1 for kind in frozen.kind.values() if kind != 'physical')} logic instances",
        f"new netlist: {len(new_design.instances)} instances",
        f"endpoints compared: {len(endpoints)}, {sum(1 for endpoint in endpoints if not endpoint[3])} changed",
        f"registers added: {len(new_registers)}",
        f"registers without a counterpart, kept in their chains: {len(removed_registers)}",
        f"gates kept and rewired: {sum(1 for inst in rewired if frozen.kind.get(inst) in ('gate', 'buffer'))}",
        f"endpoint pins rewired: {sum(1 for inst in rewired if frozen.kind.get(inst) in ('register', 'macro'))}",
        f"gates built from spares: {len(used_spares)}",
        f"gates placed new: {len(creations)}",
        f"gates removed as dead: {len(removals)}",
        f"pins reconnected: {len(connections)}",
        f"nets paired by simulated values: {matched_by_value['nets']} frozen, {matched_by_value['new nets']} new",
    ]
    for name in removed_registers:
        report.append(f"kept register {name}")
    for name in sorted(used_spares):
        report.append(f"spare {used_spares[name]} for {name} {new_design.instances[name].master}")
    for name, centre in creations:
        report.append(f"new {gate_names[name]} {new_design.instances[name].master} at {centre[0] / dbu:.3f} {centre[1] / dbu:.3f}")
    for inst in sorted(rewired):
        report.append(f"rewired {inst} {frozen_design.instances[inst].master} {rewired[inst]} pins")
    for name in removals:
        report.append(f"removed {name} {frozen_design.instances[name].master}")
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report[:12]))


def new_fanin(view, registers):
    """Nets in the combinational fan-in of the data pins of these registers."""
    stack = []
    for name in registers:
        cell = view.cell(name)
        stack.extend(net for pin, net in view.design.instances[name].pins.items() if cell.direction(pin) == "input")
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in view.driver:
            name, _ = view.driver[net]
            if view.kind[name] in ("gate", "buffer"):
                stack.extend(view.design.instances[name].pins.get(pin) for pin in view.cell(name).inputs
                             if view.design.instances[name].pins.get(pin) is not None)
    return seen


def distance(point, centre):
    return math.hypot(point[0] - centre[0], point[1] - centre[1])


def last_buffer_input(frozen, net):
    """The input pin of the buffer nearest the root in front of a port."""
    found = None
    while net in frozen.driver and frozen.kind[frozen.driver[net][0]] == "buffer":
        name = frozen.driver[net][0]
        pin = frozen.cell(name).inputs[0]
        found = (name, pin)
        net = frozen.design.instances[name].pins.get(pin)
    return found


def pair_inputs(cell, instance, old_cell, old_instance, new, frozen, with_pins=False):
    """Input nets of a new gate beside the pins of its layout partner, symmetric pins matched by value."""
    pairs = []
    for group in symmetry_cached(cell):
        old_group = [old_cell.inputs[cell.inputs.index(pin)] for pin in group]
        remaining = list(old_group)
        ordered = []
        for pin in group:
            net = instance.pins.get(pin)
            choice = None
            if net is not None and net in new.signature:
                for old_pin in remaining:
                    old_net = old_instance.pins.get(old_pin)
                    if old_net is not None and frozen.sig(frozen.root(old_net)) == new.signature[net]:
                        choice = old_pin
                        break
            ordered.append((pin, choice))
            if choice is not None:
                remaining.remove(choice)
        for pin, choice in ordered:
            if choice is None:
                choice = remaining.pop(0)
            net = instance.pins.get(pin)
            old_net = old_instance.pins.get(choice)
            if with_pins:
                pairs.append((net, choice, old_net))
            else:
                pairs.append((net, old_net))
    return pairs


if __name__ == "__main__":
    sys.exit(main())
