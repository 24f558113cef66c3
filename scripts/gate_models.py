#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+([A-Za-z_][A-Za-z0-9_]*)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
FLAVOUR = re.compile(r"^(.+)_ASAP7_75t_(L|SL)$")
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)
MACRO_READ = re.compile(r"(rd_out\s*<=\s*)(memory\[addr_in\];)")
KEYWORDS = {"module", "endmodule", "input", "output", "wire", "reg", "assign", "primitive", "endprimitive"}


def fail(message):
    print(f"gate models: {message}", file=sys.stderr)
    sys.exit(1)


def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS


def kit_modules(folder):
    modules = {}
    for name in sorted(os.listdir(folder)):
        # dff.v redefines kit flops for another simulator and would clash
        if not name.endswith(".v") or name == "dff.v":
            continue
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(match.group(4)):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                fail(f"{match.group(1)} in {path} does not declare {', '.join(missing)}")
            modules[match.group(1)] = (path, ports, directions)
    return modules


def wrapper(name, twin, ports, directions):
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {directions[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {twin} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="cell and macro models for a gate-level simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="the kit's folder of cell models")
    parser.add_argument("--macro", action="append", default=[], help="a macro model (repeated)")
    parser.add_argument("--clock-to-output", type=float, default=0.05, help="ns")
    parser.add_argument("--out", required=True, help="folder for the models and their file list")
    args = parser.parse_args()

    for path in [args.netlist, args.kit] + args.macro:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if args.clock_to_output <= 0:
        fail("the clock-to-output delay must be positive")
    os.makedirs(args.out, exist_ok=True)

    cells = netlist_cells(args.netlist)
    kit = kit_modules(args.kit)
    macro_names = {os.path.splitext(os.path.basename(path))[0] for path in args.macro}

    # the kit models RVT cells only, so LVT and SLVT cells wrap their RVT twins
    wrappers = []
    needed_files = set()
    unknown = []
    for cell in sorted(cells - macro_names):
        match = FLAVOUR.match(cell)
        twin = f"{match.group(1)}_ASAP7_75t_R" if match else cell
        if twin not in kit:
            unknown.append(cell)
            continue
        path, ports, directions = kit[twin]
        needed_files.add(path)
        if match:
            wrappers.append(wrapper(cell, twin, ports, directions))
    if unknown:
        fail(f"no kit model for {', '.join(unknown)}")

    # The kit models flops and latches with no delay, so a zero-delay clock tree can race: a flop on a
    # shallow branch may change before a flop on a deeper branch of the same clock has sampled. The
    # copy gives them, and the macros' read ports below, a small clock-to-output delay.
    delay = f"#({args.clock_to_output})"
    files = []
    for path in sorted(needed_files):
        if "_SEQ_" not in os.path.basename(path):
            files.append(path)
            continue
        with open(path) as handle:
            text = handle.read()
        text = SEQUENTIAL_OUTPUT.sub(rf"\1buf {delay} (\2, ", text)
        for match in MODULE.finditer(text):
            if re.match(r"(S?DFF|DHL|DLL)", match.group(1)) and match.group(4).count(f"buf {delay}") != 1:
                fail(f"{path}: the output of {match.group(1)} is not delayed once")
        copy = os.path.join(args.out, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        files.append(copy)

    # macros
    for path in args.macro:
        with open(path) as handle:
            text = handle.read()
        text, count = MACRO_READ.subn(rf"\1{delay} \2", text)
        if count != 1:
            fail(f"{path}: expected one read port, found {count}")
        copy = os.path.join(args.out, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write("`timescale 1ns/10ps\n" + text)
        files.append(copy)

    flavours = os.path.join(args.out, "flavours.v")
    with open(flavours, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(wrappers))
    files.append(flavours)

    with open(os.path.join(args.out, "models.f"), "w") as handle:
        for path in files:
            handle.write(f"-v {os.path.abspath(path)}\n")
    print(f"gate models: {len(cells)} cell kinds, {len(wrappers)} wrapped, {len(files)} files, "
          f"clock to output {args.clock_to_output} ns")


if __name__ == "__main__":
    main()
