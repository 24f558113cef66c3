#!/usr/bin/env python3
"""Timing before and after the ECO: the whole design and each instance of the ECO record.

Each input is the output of one timing session of the layout at one corner, with a line for each
scene (worst and total slack of setup and hold) and one for each instance (worst setup and hold
slack through it). The table has every corner side by side, before and after.
"""

import argparse
import sys
from pathlib import Path


def read_timing(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    design = {}
    instances = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "design" and len(fields) == 6:
            design[fields[1]] = [float(value) for value in fields[2:]]
        elif fields[0] == "instance" and len(fields) == 4:
            instances[fields[1]] = fields[2:]
        else:
            raise ValueError(f"{path}:{number}: unread line {line!r}")
    if not design:
        raise ValueError(f"{path} has no design slack")
    return design, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--after", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--instances", required=True, type=Path, help="instance table of the ECO record")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        before = {corner: read_timing(Path(path)) for corner, path in (item.split("=", 1) for item in args.before)}
        after = {corner: read_timing(Path(path)) for corner, path in (item.split("=", 1) for item in args.after)}
        if set(before) != set(after):
            raise ValueError("the corners before and after differ")
        rows = [line.split("\t") for line in args.instances.read_text().splitlines()[1:]]
    except (ValueError, OSError) as error:
        print(f"eco-timing: FAIL {error}")
        return 1

    corners = sorted(before)
    lines = ["design timing, ps: scene, then worst setup, total setup, worst hold, total hold before and after"]
    for corner in corners:
        for scene in sorted(before[corner][0]):
            old = before[corner][0][scene]
            new = after[corner][0].get(scene)
            if new is None:
                print(f"eco-timing: FAIL scene {scene} was not timed after the ECO")
                return 1
            lines.append("\t".join([scene] + [f"{value:.1f}" for value in old] + [f"{value:.1f}" for value in new]))
    header = ["instance", "cell", "change"]
    for corner in corners:
        header += [f"setup_{corner}_before", f"setup_{corner}_after", f"hold_{corner}_before", f"hold_{corner}_after"]
    lines += ["", "\t".join(header)]
    worst_after = {}
    for row in rows:
        name, cell, change = row[0], row[1], row[5]
        fields = [name, cell, change]
        for corner in corners:
            old = before[corner][1].get(name, ["-", "-"])
            new = after[corner][1].get(name, ["-", "-"])
            fields += [old[0], new[0], old[1], new[1]]
            for side, value in (("setup", new[0]), ("hold", new[1])):
                try:
                    number = float(value)
                except ValueError:
                    continue
                key = f"{side}_{corner}"
                worst_after[key] = min(worst_after.get(key, number), number)
        lines.append("\t".join(fields))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:1 + 2 * len(corners) + 2]))
    for key in sorted(worst_after):
        print(f"worst {key} slack through an ECO instance after: {worst_after[key]:.1f} ps")
    print(f"eco-timing: table of {len(rows)} instances in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
