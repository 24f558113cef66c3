#!/usr/bin/env python3
"""Power of a layout by unit and by kind of cell, from the sign-off power check's instance table.

Registers, macros and the gates that the RTL places carry their unit in their name. Every other cell
is counted with the unit of the first named cells that it drives, which the routed netlist gives, so
logic between units goes with the unit that reads it. Tree buffers are a row of their own, and port
buffers and repairs that reach no named cell another.
"""

import argparse
import collections
import re
import sys

UNITS = ["u_intake", "u_lookup", "u_svc", "u_offsets", "u_hazard", "slots", "u_shifter", "u_axi", "u_regs", "resets"]
KINDS = ["sequential", "clock gates", "clock tree", "combinational", "macros"]


class TableError(Exception):
    pass


def unit_of(name):
    if re.match(r"g_slot\[\d+\]\.", name):
        return "slots"
    if name.startswith(("u_core_reset.", "u_reg_reset.")):
        return "resets"
    head = name.split(".", 1)[0]
    return head if head in UNITS and "." in name else None


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "sequential"
    if name.startswith("clkbuf") or re.match(r"(reg_)?clk_root", name):
        return "clock tree"
    return "combinational"


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        needed = ["instance", "cell", "total_w"]
        if any(column not in header for column in needed):
            raise TableError("%s has no columns %s" % (path, ", ".join(needed)))
        columns = [header.index(column) for column in needed]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError("%s:%d has %d fields, not %d" % (path, number, len(fields), len(header)))
            try:
                rows.append((fields[columns[0]], fields[columns[1]], float(fields[columns[2]])))
            except ValueError:
                raise TableError("%s:%d has no number for total_w" % (path, number))
    if not rows:
        raise TableError("%s lists no instance" % path)
    return rows


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def read_units(path):
    """Unit of each cell without one in its name: that of the first named cell that it drives, or for
    a clock gate, of the flops on its output."""
    text = open(path).read()
    cells = re.findall(r"^\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", text, re.M | re.S)
    if not cells:
        raise TableError("%s holds no cell" % path)
    loads = collections.defaultdict(list)
    outputs = {}
    kinds = {}
    for cell, name, pins in cells:
        name = name.strip().lstrip("\\")
        kinds[name] = cell
        outputs[name] = []
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins):
            net = net.lstrip("\\")
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                loads[net].append(name)
    units = {}
    for name in kinds:
        if unit_of(name) is not None:
            continue
        found = collections.Counter()
        seen = {name}
        wave = [name]
        for _ in range(64):
            reached = [load for cell in wave for net in outputs.get(cell, []) for load in loads.get(net, [])]
            wave = []
            for load in reached:
                if load in seen:
                    continue
                seen.add(load)
                if unit_of(load) is not None:
                    found[unit_of(load)] += 1
                elif not found:
                    wave.append(load)
            if found or not wave:
                break
        units[name] = found.most_common(1)[0][0] if found else None
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the same layout")
    parser.add_argument("--title", default="Power by unit, mW")
    args = parser.parse_args()
    try:
        rows = read_table(args.instances)
        units_by_loads = read_units(args.netlist)
    except (OSError, TableError) as error:
        print("power-units: FAIL %s" % error)
        return 1

    table = collections.defaultdict(float)
    for name, cell, watts in rows:
        kind = kind_of(name, cell)
        unit = unit_of(name) or units_by_loads.get(name)
        if kind == "clock tree":
            unit = "clock tree"
        table[(unit or "ports and repairs", kind)] += 1000.0 * watts

    units = UNITS + ["clock tree", "ports and repairs"]
    width = max(len(unit) for unit in units)
    print(args.title)
    print("%-*s %s %9s" % (width, "unit", " ".join("%13s" % kind for kind in KINDS), "total"))
    totals = collections.defaultdict(float)
    for unit in units:
        values = [table.get((unit, kind), 0.0) for kind in KINDS]
        for kind, value in zip(KINDS, values):
            totals[kind] += value
        print("%-*s %s %9.3f" % (width, unit, " ".join("%13.3f" % value for value in values), sum(values)))
    print("%-*s %s %9.3f" % (width, "all", " ".join("%13.3f" % totals[kind] for kind in KINDS), sum(totals.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
