#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"hold buffers: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M) or "endmodule" not in text:
        fail(f"{path} holds no module")
    cells = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                # a bus pin joined to a concatenation, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path} has no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description="counts hold buffers by what they drive")
    parser.add_argument("netlist")
    parser.add_argument("--name", default=r"hold\d+", help="instance names of the hold buffers (regular expression)")
    parser.add_argument("--input", default="A", help="input pin of a hold buffer")
    parser.add_argument("--output", default="Y", help="output pin of a hold buffer")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    pattern = re.compile(args.name + "$")
    holds = {name for name in cells if pattern.match(name)}

    # loads of every net, by cell and pin
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin != args.output or name not in holds:
                loads[net].append((name, master, pin))

    kinds = collections.Counter()
    for name in holds:
        master, pins = cells[name]
        if args.input not in pins or args.output not in pins:
            fail(f"hold buffer {name} ({master}) has no pins {args.input} and {args.output}")
        sinks = [sink for sink in loads.get(pins[args.output], []) if sink[2] != args.output]
        if any(sink[0] in holds for sink in sinks):
            kinds["chained"] += 1
        elif any(sink[2] == "SI" and sink[1].startswith("SDF") for sink in sinks):
            kinds["scan input"] += 1
        elif any(sink[1].startswith(("SDF", "DFF", "ICG")) for sink in sinks):
            kinds["data input"] += 1
        elif any(sink[1].startswith("fakeram") for sink in sinks):
            kinds["macro input"] += 1
        elif sinks:
            kinds["logic input"] += 1
        else:
            kinds["port or unloaded"] += 1

    print(f"hold buffers: {len(holds)} in {args.netlist}")
    for kind in ("scan input", "data input", "macro input", "logic input", "chained", "port or unloaded"):
        print(f"  {kind:18s} {kinds[kind]:6d}")


if __name__ == "__main__":
    main()
