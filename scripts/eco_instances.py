#!/usr/bin/env python3
"""Instance table of an ECO: what it added, removed, moved, resized or rewired in the frozen layout.

Fill cells are left out of every count, since the ECO lays them again. The count of instances
moved or resized is held against a share of the frozen layout's other placed instances.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_design import InputError, read_def  # noqa: E402

FILL = re.compile(r"^(FILLER|DECAP)")


def placed(design):
    return {name: instance for name, instance in design.instances.items()
            if not FILL.match(instance.master) and instance.status in ("PLACED", "FIXED", "LOCKED")}


OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")


def scan_sources(design):
    """For each scan input and enable pin, the cell and pin that drive it from behind any buffers."""
    drivers = {}
    for net, loads in design.nets.items():
        for inst, pin in loads:
            if inst != "PIN" and pin in OUTPUTS:
                drivers[net] = (inst, pin)
            elif inst == "PIN" and pin in design.inputs:
                drivers[net] = ("PIN", pin)
    sources = {}
    for name, instance in design.instances.items():
        for pin in ("SI", "SE"):
            net = instance.pins.get(pin)
            if net is None:
                continue
            for _ in range(1000):
                driver = drivers.get(net)
                if driver is None or driver[0] == "PIN" or not BUFFER.match(design.instances[driver[0]].master):
                    break
                net = design.instances[driver[0]].pins.get("A")
            sources[(name, pin)] = driver
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, type=Path, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, type=Path, help="DEF after the ECO")
    parser.add_argument("--spares", default=r"spare_.*", help="pattern of spare cell names")
    parser.add_argument("--limit-percent", type=float, default=3.0)
    parser.add_argument("--out", required=True, type=Path, help="instance table, tab-separated")
    args = parser.parse_args()

    try:
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
        if frozen.die != eco.die:
            raise InputError(f"the die changed: {frozen.die} against {eco.die}")
    except InputError as error:
        print(f"eco-instances: FAIL {error}")
        return 1

    spare = re.compile(args.spares)
    before = placed(frozen)
    after = placed(eco)
    if not before:
        print(f"eco-instances: FAIL {args.frozen} has no placed instance")
        return 1
    rows = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        origin = "spare" if spare.match(name) else ("frozen" if old is not None else "new")
        changes = []
        if old is None:
            changes.append("added")
        elif new is None:
            changes.append("removed")
        else:
            if (old.location, old.orient) != (new.location, new.orient):
                changes.append("moved")
            if old.master != new.master:
                changes.append("resized")
            if old.pins != new.pins:
                changes.append("changed")
        if not changes:
            continue
        instance = new if new is not None else old
        dbu = eco.dbu if new is not None else frozen.dbu
        x, y = instance.location if instance.location else (0, 0)
        cell = instance.master if old is None or new is None or old.master == new.master else f"{old.master}>{new.master}"
        rows.append((name, cell, origin, f"{x / dbu:.3f}", f"{y / dbu:.3f}", ",".join(changes)))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as table:
        table.write("instance\tcell\torigin\tx_um\ty_um\tchange\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    def count(test):
        return sum(1 for row in rows if test(row))

    def has(row, change):
        return change in row[5].split(",")

    moved_or_resized = count(lambda row: row[2] != "new" and (has(row, "moved") or has(row, "resized")))
    limit = args.limit_percent / 100 * len(before)
    share = 100 * moved_or_resized / len(before)
    print(f"frozen placed instances without fill: {len(before)}")
    print(f"spares used: {count(lambda row: row[2] == 'spare' and has(row, 'changed'))}")
    print(f"added: {count(lambda row: has(row, 'added'))}")
    print(f"removed: {count(lambda row: has(row, 'removed'))}")
    print(f"moved: {count(lambda row: has(row, 'moved'))}")
    print(f"resized: {count(lambda row: has(row, 'resized'))}")
    print(f"rewired in place: {count(lambda row: row[5] == 'changed')}")
    frozen_scan = scan_sources(frozen)
    eco_scan = scan_sources(eco)
    broken = sorted(f"{name}/{pin}" for (name, pin), source in frozen_scan.items() if eco_scan.get((name, pin)) != source)
    print(f"scan inputs and enables with another source: {len(broken)} of {len(frozen_scan)}")
    for link in broken[:10]:
        print(f"scan link changed: {link}")
    fixed = [row[0] for row in rows if row[2] != "new" and before.get(row[0]) is not None and before[row[0]].status == "FIXED"
             and row[5] != "changed"]
    print(f"fixed instances (macros) moved, resized or removed: {len(fixed)}")
    verdict = "PASS" if moved_or_resized <= limit and not fixed and not broken else "FAIL"
    print(f"eco-instances: {verdict} {moved_or_resized} moved or resized, {share:.2f}% of {len(before)} "
          f"against {args.limit_percent:g}% ({int(limit)})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
