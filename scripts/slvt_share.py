#!/usr/bin/env python3
import argparse
import re
import sys

# instance lines of a flat netlist: cell name, instance name, then its pins
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
# fill, decap and tap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+b?|TAPCELL\w*)_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count(path):
    flavours = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            if PHYSICAL.match(cell):
                continue
            flavour = FLAVOUR.search(cell)
            key = flavour.group(1) if flavour else "other"
            flavours[key] = flavours.get(key, 0) + 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of a netlist, against a limit.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        flavours = count(args.netlist)
    except OSError as error:
        sys.exit(f"slvt_share: {error}")
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f"slvt_share: no cells found in {args.netlist}")
    share = 100.0 * flavours.get("SL", 0) / cells
    for key in sorted(flavours):
        print(f"{key:6s} {flavours[key]:8d}")
    print(f"cells {cells}, SLVT {flavours.get('SL', 0)} ({share:.2f}%), limit {args.limit:.2f}%")
    if share > args.limit:
        print("SLVT FAIL")
        sys.exit(1)
    print("SLVT PASS")


if __name__ == "__main__":
    main()
