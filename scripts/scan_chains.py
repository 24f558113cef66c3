#!/usr/bin/env python3
import argparse
import os
import re
import sys

LINE = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
SCAN_OUT = re.compile(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", re.M)


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line}'")
            index = int(match.group(1))
            if index in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            flops = int(match.group(3))
            if flops < 1:
                fail(f"{path}:{number}: chain {index} has no flops")
            # the list escapes the brackets of bus names, which the netlist's escaped names keep bare
            chains[index] = {
                "clock": match.group(2),
                "flops": flops,
                "first": match.group(4).replace("\\", ""),
                "last": match.group(5).replace("\\", ""),
            }
    return chains


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    width = SCAN_OUT.search(text)
    if not width:
        fail(f"{path} has no scan_out bus")
    ties = set()
    scan_flops = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if master.startswith("TIELO"):
            ties.add(pins.get("L"))
        elif master.startswith("SDFH"):
            scan_flops[name.lstrip("\\")] = pins
    return int(width.group(1)) + 1, ties, scan_flops


def main():
    parser = argparse.ArgumentParser(description="chain list to scan testbench arguments")
    parser.add_argument("--chains", required=True, help="the layout's chain list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="argument file for the testbench")
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    chains = read_chains(args.chains)
    ports, ties, scan_flops = read_netlist(args.netlist)

    missing = [str(index) for index in range(ports) if index not in chains]
    extra = [str(index) for index in chains if index >= ports]
    if missing:
        fail(f"no chain {', '.join(missing)} for a scan_out of {ports} bits")
    if extra:
        fail(f"chain {', '.join(extra)} has no scan_out bit")
    for index, chain in sorted(chains.items()):
        for end in ("first", "last"):
            if chain[end] not in scan_flops:
                fail(f"chain {index}: {end} flop {chain[end]} is not a scan flop of the netlist")

    # every scan flop but the spares, whose scan enable is tied low, must be on a chain
    spares = [name for name, pins in scan_flops.items() if pins.get("SE") in ties]
    chained = sum(chain["flops"] for chain in chains.values())
    if chained != len(scan_flops) - len(spares):
        fail(f"the chains hold {chained} flops, the netlist has {len(scan_flops) - len(spares)} scan flops "
             f"besides {len(spares)} spares")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"+chains={ports}\n")
        for index, chain in sorted(chains.items()):
            handle.write(f"+chain_flops_{index}={chain['flops']} +chain_clock_{index}={chain['clock']}\n")
    print(f"scan chains: {ports} chains, {chained} flops, {len(spares)} spare scan flops left out")


if __name__ == "__main__":
    main()
