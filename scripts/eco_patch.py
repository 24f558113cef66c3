#!/usr/bin/env python3
"""Find the logic that a resynthesized netlist changes against a routed layout and plan its edit.

Registers, macros, clock gates and ports keep their names in both designs, while gates and nets
don't. Every net gets a structural signature from these named sources, through buffers and
inverter pairs, with the inputs of symmetric pins sorted, so that nets of equal signature compute
the same function. An endpoint (register, clock gate or macro pin, output) whose new cone has the
layout's signature is unchanged. Any other is unchanged only where a SAT proof shows the two cones
equal. The changed cones are traced back from their endpoints until each net is found in the
layout, by equal signature or by a proof against a layout net that simulation proposes, and the
gates that are not found are built from a spare cell of their function or placed anew. Layout
gates that nothing live reads any more are removed.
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
from eco_prove import ConeProver  # noqa: E402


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
        self.vector = {}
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
    parser.add_argument("--libraries", required=True, type=Path, help="file of Liberty paths, one a line")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--spares", default=r"spare_.*", help="pattern of spare cell names")
    parser.add_argument("--spare-radius", type=float, default=30.0, help="um from a new gate's place to a spare that may serve it")
    parser.add_argument("--allow-new-registers", action="store_true")
    parser.add_argument("--patterns", type=int, default=4096, help="simulated patterns, a multiple of 4")
    parser.add_argument("--candidates", type=int, default=4, help="layout nets of equal simulated values tried for a net")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--proof-timeout", type=int, default=20, help="seconds for one proof")
    parser.add_argument("--inserted-port", action="append", default=[], help="pattern of outputs that the layout rewired (scan)")
    parser.add_argument("--plan", required=True, type=Path, help="edit list for the layout")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--proofs", type=Path, help="each compared endpoint and paired net with how it was decided")
    args = parser.parse_args()

    try:
        libraries = [line.strip() for line in args.libraries.read_text().splitlines() if line.strip()]
        cells = read_liberty(libraries, macros=set(args.macro))
        layout_design = read_def(args.frozen_def)
        new_design = read_verilog(args.netlist)
        for name, instance in new_design.instances.items():
            if instance.master not in cells:
                raise InputError(f"the netlist's {name} is a {instance.master}, which no library holds")
        plan(args, cells, layout_design, new_design)
    except InputError as error:
        print(f"eco-patch: FAIL {error}", file=sys.stderr)
        return 1
    return 0


def plan(args, cells, layout_design, new_design):
    layout = View(layout_design, cells, args.spares)
    new = View(new_design, cells)
    layout.table = new.table = Interner()
    dbu = layout_design.dbu
    for view in (layout, new):
        for net in list(view.driver) + list(view.port_of_net):
            view.sig(net)

    # layout nets by signature and by simulated values, roots only (no buffer in front)
    by_signature = defaultdict(list)
    for net in layout.driver:
        if layout.root(net) == net and layout.kind[layout.driver[net][0]] != "spare":
            by_signature[layout.signature[net]].append(net)
    for net, port in layout.port_of_net.items():
        if port in layout_design.inputs:
            by_signature[layout.sig(net)].append(net)
    patterns = Patterns(args.patterns)
    layout.simulate(patterns)
    new.simulate(patterns)
    by_vector = defaultdict(list)
    for net in layout.driver:
        if layout.root(net) == net and layout.kind[layout.driver[net][0]] != "spare":
            value = layout.vector[net]
            if patterns.informative(value):
                by_vector[value].append(net)
    prover = ConeProver(new, layout, solver=args.solver, timeout_s=args.proof_timeout)
    record = []

    def canonical(net):
        while net in new.driver and new.kind[new.driver[net][0]] == "buffer":
            name = new.driver[net][0]
            net = new_design.instances[name].pins[new.cell(name).inputs[0]]
        return net

    # endpoints: register, clock gate and macro inputs, and output ports
    endpoints = []
    new_registers = []
    for key, name in new.keys.items():
        layout_name = layout.keys.get(key)
        if layout_name is None:
            new_registers.append(name)
            continue
        layout_instance = layout_design.instances[layout_name]
        for pin, net in new_design.instances[name].pins.items():
            if new.cell(name).direction(pin) != "input":
                continue
            if layout.cell(layout_name).direction(pin) is None:
                raise InputError(f"{layout_name} has no pin {pin}")
            endpoints.append([(layout_name, pin), net, layout_instance.pins.get(pin), None])
    removed_registers = sorted(name for key, name in layout.keys.items() if key not in new.keys)
    inserted = [re.compile(pattern) for pattern in args.inserted_port]
    for port in sorted(new_design.outputs):
        if any(pattern.fullmatch(port) for pattern in inserted):
            continue
        old_net = next((net for net, loads in layout_design.nets.items() if ("PIN", port) in loads), None)
        if old_net is None:
            raise InputError(f"the layout has no net on output {port}")
        endpoints.append([("PIN", port), port, old_net, None])
    if new_registers and not args.allow_new_registers:
        raise InputError(f"the change adds {len(new_registers)} registers ({', '.join(sorted(new_registers)[:5])}), "
                         "which would need spare flops and a place in a scan chain")

    # An endpoint is unchanged where its new cone has the layout's structure, or where a proof
    # shows the two cones equal. Different simulated values are a counterexample.
    queries = []
    for endpoint in endpoints:
        _, net, old_net, _ = endpoint
        if net is None or old_net is None:
            endpoint[3] = "unchanged" if net is None and old_net is None else "changed, one side open"
        elif new.sig(net) == layout.sig(old_net):
            endpoint[3] = "unchanged, same structure"
        elif new.vector[net] != layout.vector[old_net]:
            endpoint[3] = "changed, simulation differs"
        else:
            queries.append(endpoint)
    verdicts = prover.prove([(endpoint[1], endpoint[2], False) for endpoint in queries])
    for endpoint, proved in zip(queries, verdicts):
        endpoint[3] = "unchanged, proved" if proved else "changed, not proved equal"
    for (inst, pin), _, _, verdict in endpoints:
        if verdict != "unchanged, same structure":
            record.append(f"endpoint\t{inst}/{pin}\t{verdict}")
    changed = [endpoint for endpoint in endpoints if endpoint[3].startswith("changed")]

    # The changed cones are traced back until each net is found in the layout: by equal signature,
    # or by a proof against a layout net with the same simulated values. Nets not found are built.
    realized = {}
    how = Counter()
    built = {}
    frontier = [canonical(endpoint[1]) for endpoint in changed]
    while frontier:
        pending = []
        for net in dict.fromkeys(frontier):
            if net in realized or net in built:
                continue
            signature = new.sig(net)
            if signature in by_signature:
                realized[net] = by_signature[signature][0]
                how["structure"] += 1
                continue
            if net not in new.driver:
                raise InputError(f"new net {net} has no driver and no match in the layout")
            if new.kind[new.driver[net][0]] not in ("gate", "tie"):
                raise InputError(f"{new.driver[net][0]} of the netlist has no match in the layout")
            pending.append(net)
        queries = []
        for net in pending:
            value = new.vector.get(net)
            if value is not None and patterns.informative(value):
                queries.extend((net, candidate, False) for candidate in by_vector.get(value, [])[:args.candidates])
        for (net, candidate, _), proved in zip(queries, prover.prove(queries)):
            record.append(f"net\t{net}\t{candidate}\t{'proved' if proved else 'not proved'}")
            if proved and net not in realized:
                realized[net] = candidate
                how["proof"] += 1
        frontier = []
        for net in pending:
            if net in realized:
                continue
            name, _ = new.driver[net]
            instance = new_design.instances[name]
            cell = new.cell(name)
            for output in cell.outputs:
                output_net = instance.pins.get(output)
                if output_net is not None:
                    built[canonical(output_net)] = name
            frontier.extend(canonical(instance.pins[source]) for source in cell.inputs if instance.pins.get(source) is not None)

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

    connections = []
    for (inst, pin), net, old_net, _ in changed:
        if net is None:
            raise InputError(f"{inst}/{pin} is open in the new netlist but not in the layout")
        if old_net is not None and layout.root(old_net) == target(net):
            continue
        if inst == "PIN":
            buffer_pin = last_buffer_input(layout, old_net)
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
            elif net in layout.driver:
                places[name].append(layout_design.instances[layout.driver[net][0]].location)
    for inst, pin, net in connections:
        if net in gate_of_net:
            places[gate_of_net[net]].append(layout_design.instances[inst].location)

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
    for name, kind in layout.kind.items():
        if kind == "spare" and layout.cell(name).inputs and layout.cell(name).outputs and not layout.cell(name).sequential:
            spares[gate_key(layout.cell(name))].append(name)
    used_spares = {}
    creations = []
    radius = args.spare_radius * dbu
    for name in new_gates:
        centre = centres[name]
        ranked = sorted((spare for spare in spares[gate_key(new.cell(name))] if spare not in used_spares.values()),
                        key=lambda spare: distance(layout_design.instances[spare].location, centre))
        if ranked and distance(layout_design.instances[ranked[0]].location, centre) <= radius:
            used_spares[name] = ranked[0]
        else:
            creations.append((name, centre))

    # dead gates: what no live pin reaches once the edits are made
    final_pins = {name: dict(instance.pins) for name, instance in layout_design.instances.items()}
    for inst, pin, net in connections:
        final_pins[inst][pin] = net
    live = set()
    stack = []
    for name, kind in layout.kind.items():
        if kind in ("register", "macro", "spare"):
            stack.extend(net for pin, net in final_pins[name].items() if layout.cell(name).direction(pin) == "input")
    output_nets = [net for net, loads in layout_design.nets.items() if any(load[0] == "PIN" and load[1] in layout_design.outputs for load in loads)]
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
        if net in seen_nets or net not in layout.driver:
            continue
        seen_nets.add(net)
        name, _ = layout.driver[net]
        if name in live:
            continue
        live.add(name)
        if layout.kind[name] in ("gate", "buffer", "tie"):
            stack.extend(net for pin, net in final_pins[name].items() if layout.cell(name).direction(pin) == "input")
    removals = sorted(name for name, kind in layout.kind.items() if kind in ("gate", "buffer", "tie") and name not in live)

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
        placed_cell = layout.cell(placed) if placed in used_spares.values() else cell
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
    verdicts = Counter(endpoint[3] for endpoint in endpoints)
    report = [
        f"frozen layout: {len(layout_design.instances)} components, {sum(1 for kind in layout.kind.values() if kind != 'physical')} logic instances",
        f"new netlist: {len(new_design.instances)} instances",
        f"endpoints compared: {len(endpoints)}, {len(changed)} changed",
    ]
    report += [f"endpoints {verdict}: {count}" for verdict, count in sorted(verdicts.items())]
    report += [
        f"registers added: {len(new_registers)}",
        f"registers without a counterpart, kept in their chains: {len(removed_registers)}",
        f"nets of the changed cones found in the layout: {how['structure']} by structure, {how['proof']} by proof",
        f"proofs: {prover.queries} asked, {prover.proved} equal",
        f"endpoint pins rewired: {sum(1 for inst in rewired if layout.kind.get(inst) in ('register', 'macro'))}",
        f"buffers rewired in front of outputs: {sum(1 for inst in rewired if layout.kind.get(inst) == 'buffer')}",
        f"gates built from spares: {len(used_spares)}",
        f"gates placed new: {len(creations)}",
        f"gates removed as dead: {len(removals)}",
        f"pins reconnected: {len(connections)}",
    ]
    summary = len(report)
    for name in removed_registers:
        report.append(f"kept register {name}")
    for name in sorted(used_spares):
        report.append(f"spare {used_spares[name]} for {name} {new_design.instances[name].master}")
    for name, centre in creations:
        report.append(f"new {gate_names[name]} {new_design.instances[name].master} at {centre[0] / dbu:.3f} {centre[1] / dbu:.3f}")
    for inst in sorted(rewired):
        report.append(f"rewired {inst} {layout_design.instances[inst].master} {rewired[inst]} pins")
    for name in removals:
        report.append(f"removed {name} {layout_design.instances[name].master}")
    args.report.write_text("\n".join(report) + "\n")
    if args.proofs:
        args.proofs.write_text("\n".join(record) + "\n")
    print("\n".join(report[:summary]))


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


if __name__ == "__main__":
    sys.exit(main())
