#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

# units by instance name, first match wins; the flat netlist keeps module paths on registers,
# clock gates and macros only
UNITS = [
    ("macros", None, 0x455a64),
    ("slot 0 contexts", r"g_slot\[0\]\.u_slot\.g_context\[", 0xc62828),
    ("slot 1 contexts", r"g_slot\[1\]\.u_slot\.g_context\[", 0x6a1b9a),
    ("slot 2 contexts", r"g_slot\[2\]\.u_slot\.g_context\[", 0x1565c0),
    ("slot 3 contexts", r"g_slot\[3\]\.u_slot\.g_context\[", 0x2e7d32),
    ("slot 0 pool and queue", r"g_slot\[0\]\.", 0xef9a9a),
    ("slot 1 pool and queue", r"g_slot\[1\]\.", 0xce93d8),
    ("slot 2 pool and queue", r"g_slot\[2\]\.", 0x90caf9),
    ("slot 3 pool and queue", r"g_slot\[3\]\.", 0xa5d6a7),
    ("lookup contexts", r"u_lookup\.", 0xff8f00),
    ("hazard table", r"u_hazard\.", 0xd81b60),
    ("size-vector cache", r"u_svc\.", 0x00838f),
    ("offsets", r"u_offsets\.", 0x80deea),
    ("shifter", r"u_shifter\.", 0x8d6e63),
    ("axi", r"u_axi\.", 0xfdd835),
    ("intake", r"u_intake\.", 0x9e9d24),
    ("regs", r"u_reg", 0x5d4037),
]
OTHER = ("other logic", 0xb0bec5)
FLOP_MASTERS = ("SDF", "DFF")
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")

# nets wider than this, and clock nets, do not carry a unit to unnamed cells
LABEL_FANOUT = 12
LABEL_ROUNDS = 4


class UnitError(Exception):
    pass


def unit_of(name, master):
    if master.startswith("fakeram"):
        return "macros"
    for unit, pattern, _ in UNITS[1:]:
        if re.match(pattern, name):
            return unit
    return None


def statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    if start is None:
        raise UnitError("the DEF has no %s section" % section)
    end = text.find("END %s" % section, start.end())
    if end < 0:
        raise UnitError("the DEF's %s section has no end" % section)
    return [s.strip() for s in text[start.end():end].split(";") if s.strip().startswith("-")]


def read_def(path, with_nets=False):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise UnitError("cannot read %s: %s" % (path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if units is None or die is None:
        raise UnitError("%s has no UNITS or DIEAREA" % path)
    dbu = float(units.group(1))
    outline = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    cells = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place is None:
            raise UnitError("%s: %s is not placed" % (path, words[1]))
        name = words[1].replace("\\", "")
        cells[name] = {"master": words[2], "x": int(place.group(1)) / dbu, "y": int(place.group(2)) / dbu,
                       "orient": place.group(3)}

    nets = []
    if with_nets:
        for statement in statements(text, "NETS"):
            if re.search(r"\+\s*USE\s+(CLOCK|POWER|GROUND)", statement):
                continue
            pins = [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
            pins = [inst for inst in pins if inst != "PIN"]
            if 1 < len(pins) <= LABEL_FANOUT:
                nets.append(pins)
    return cells, nets, outline


def label_cells(cells, nets):
    # named cells keep their unit; an unnamed cell takes the unit most of its neighbours have
    labels = {}
    for name, cell in cells.items():
        if cell["master"].startswith(SKIPPED_MASTERS):
            continue
        unit = unit_of(name, cell["master"])
        if unit is not None:
            labels[name] = unit
    if not nets:
        return labels
    neighbours = collections.defaultdict(list)
    for pins in nets:
        for inst in pins:
            if inst in cells and inst not in labels:
                neighbours[inst].extend(other for other in pins if other != inst)
    for _ in range(LABEL_ROUNDS):
        found = {}
        for inst, others in neighbours.items():
            if inst in labels:
                continue
            votes = collections.Counter(labels[other] for other in others if other in labels and labels[other] != "macros")
            if votes:
                found[inst] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
    return labels


def centroid_key(name):
    # one row a move context, as the unit picture needs, and one for the rest of each slot
    match = re.match(r"g_slot\[(\d+)\]\.u_slot\.g_context\[(\d+)\]", name)
    if match:
        return "slot %s context %s" % match.groups()
    match = re.match(r"g_slot\[(\d+)\]\.", name)
    if match:
        return "slot %s pool and queue" % match.group(1)
    match = re.match(r"u_lookup\.g_context\[(\d+)\]", name)
    if match:
        return "lookup context %s" % match.group(1)
    match = re.match(r"(u_[a-z_]+)\.", name)
    if match:
        return match.group(1)
    return "top"


def main():
    parser = argparse.ArgumentParser(description="register positions by unit of a placed DEF")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()
    try:
        cells, _, _ = read_def(args.def_file)
    except UnitError as error:
        print("layout units: %s" % error, file=sys.stderr)
        return 1

    positions = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["master"].startswith("fakeram"):
            key = "macro " + re.sub(r"\.u_.*", "", name)
        elif cell["master"].startswith(FLOP_MASTERS):
            key = centroid_key(name)
        else:
            continue
        positions[key].append((cell["x"], cell["y"]))
    if not any(not key.startswith("macro") for key in positions):
        print("layout units: %s holds no registers" % args.def_file, file=sys.stderr)
        return 1

    print("%-28s %5s %7s %15s %7s %15s" % ("unit", "flops", "x", "x range", "y", "y range"))
    for key in sorted(positions):
        xs = [x for x, _ in positions[key]]
        ys = [y for _, y in positions[key]]
        print("%-28s %5d %7.1f %7.1f-%7.1f %7.1f %7.1f-%7.1f" % (key, len(xs), statistics.mean(xs), min(xs), max(xs),
                                                               statistics.mean(ys), min(ys), max(ys)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
