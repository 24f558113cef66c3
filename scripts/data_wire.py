#!/usr/bin/env python3
import argparse
import re
import sys

STAGING = "fakeram7_64x256"

# net groups of the 256-bit data paths, by the pins that a net reaches
GROUPS = [
    ("R data pins", lambda pin: pin[0] == "PIN" and pin[1].startswith("axi_rdata[")),
    ("staging write data", lambda pin: pin[0] in STAGING_NAMES and pin[1].startswith("wd_in[")),
    ("staging read data", lambda pin: pin[0] in STAGING_NAMES and pin[1].startswith("rd_out[")),
    ("W data pins", lambda pin: pin[0] == "PIN" and pin[1].startswith("axi_wdata[")),
]
STAGING_NAMES = set()


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = text.find("\nEND %s" % name)
    if start is None or end < 0:
        sys.exit("data_wire: the DEF has no whole %s section" % name)
    return [s for s in text[start.end():end].split(";") if s.strip().startswith("-")]


def wire_length(statement):
    # each ROUTED or NEW path is a chain of points, and * repeats the previous coordinate
    length = 0
    for path in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", path):
            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length


def measure(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("data_wire: cannot read %s: %s" % (path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        sys.exit("data_wire: %s has no UNITS" % path)
    dbu = float(units.group(1))
    STAGING_NAMES.clear()
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) > 2 and words[2] == STAGING:
            STAGING_NAMES.add(words[1])
    if not STAGING_NAMES:
        sys.exit("data_wire: %s has no %s" % (path, STAGING))
    totals = {name: [0, 0] for name, _ in GROUPS}
    routed = 0
    for statement in section(text, "NETS"):
        head = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        length = wire_length(statement)
        routed += length > 0
        for name, match in GROUPS:
            if any(match(pin) for pin in pins):
                totals[name][0] += length
                totals[name][1] += 1
    if not routed:
        sys.exit("data_wire: %s has no routed nets" % path)
    return {name: (length / dbu, nets) for name, (length, nets) in totals.items()}, len(STAGING_NAMES)


def main():
    parser = argparse.ArgumentParser(description="Routed wire of the 256-bit data paths, a bit at a time.")
    parser.add_argument("defs", nargs="+", metavar="DEF", help="routed DEF files")
    args = parser.parse_args()
    print("%-20s %-44s %6s %10s %12s" % ("group", "layout", "nets", "wire um", "um a bit"))
    for path in args.defs:
        totals, macros = measure(path)
        for name, _ in GROUPS:
            length, nets = totals[name]
            bits = 256 * macros if name.startswith("staging") else 256
            if not nets:
                sys.exit("data_wire: %s has no nets of %s" % (path, name))
            print("%-20s %-44s %6d %10.0f %12.1f" % (name, path, nets, length, length / bits))


if __name__ == "__main__":
    main()
