#!/usr/bin/env python3
import argparse
import re
import sys


def m9_straps(def_file):
    """{net: [(x, y_low, y_high)]} of the vertical M9 straps, in microns."""
    units = 1000.0
    straps = {}
    net = None
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                wire = re.search(r"\bM9 \d+ .*?\( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if wire and wire.group(1) == wire.group(3):
                    x, y0, y1 = (int(wire.group(i)) / units for i in (1, 2, 4))
                    straps.setdefault(net, []).append((x, min(y0, y1), max(y0, y1)))
    return straps


def main():
    parser = argparse.ArgumentParser(description="Prints the [power] feed points of the bumps above the M9 straps.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--points", type=int, default=3, help="feed points along the strap under each pad")
    parser.add_argument("--rails", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--origin", nargs=2, type=float, metavar=("X", "Y"),
                        help="first column and row of the first rail's lattice, um; default its first strap and a quarter pitch")
    args = parser.parse_args()

    straps = m9_straps(args.def_file)
    for rail in args.rails:
        if rail not in straps:
            sys.exit(f"power_bumps: no M9 strap of {rail} in {args.def_file}")

    # Each rail's bumps stand on the straps one pitch apart, one pitch apart along them; the second
    # rail's lattice is shifted by half a pitch both ways, so that the two rails alternate.
    print("# feed points at the bumps, written by scripts/power_bumps.py")
    for shift, rail in enumerate(args.rails):
        columns = sorted({x for x, _, _ in straps[rail]})
        if len(columns) < 2:
            sys.exit(f"power_bumps: {rail} has fewer than two M9 straps")
        step = round(args.pitch / (columns[1] - columns[0]))
        if step < 2 or step % 2 or abs(step * (columns[1] - columns[0]) - args.pitch) > 0.01:
            sys.exit(f"power_bumps: the {rail} strap pitch does not divide the bump pitch {args.pitch}")
        first = 0
        origin_y = args.pitch / 4
        if args.origin:
            origin_x, origin_y = args.origin
            if shift == 0:
                matches = [i for i, x in enumerate(columns) if abs(x - origin_x) < 0.0005]
                if not matches:
                    sys.exit(f"power_bumps: the origin x {origin_x:.3f} is on no M9 strap of {rail}")
                origin_index = matches[0]
            first = origin_index % step
        chosen = columns[(first + shift * step // 2) % step::step]
        points = []
        bumps = 0
        y_start = origin_y + shift * args.pitch / 2
        for x in chosen:
            low = min(y0 for sx, y0, _ in straps[rail] if sx == x)
            high = max(y1 for sx, _, y1 in straps[rail] if sx == x)
            y = y_start
            while y < high:
                offsets = [args.pad * (k / (args.points - 1) - 0.5) * 0.75 for k in range(args.points)] if args.points > 1 else [0.0]
                fed = [(x, y + offset) for offset in offsets if low <= y + offset <= high]
                points += fed
                bumps += bool(fed)
                y += args.pitch
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{rail} = [{entries}]")
        print(f"# {rail}: {len(chosen)} columns, {bumps} bumps, {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
