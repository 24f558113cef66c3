#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist against the RTL reference of gatesyn ref.

eqcheck refuses links and inputs in its working folder, so the netlist, the reference and the
stages are copied into WORK/in and the job is run from WORK.
"""

import argparse
import re
import shutil
from pathlib import Path


def strip_outputs(text, ports):
    """The netlist with these output ports turned into inner wires, as the reference has them removed."""
    for port in ports:
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header[1].split(",")]
        if port not in names:
            raise SystemExit(f"{port} is not a port of the netlist's top")
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"the netlist declares no output {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="folder that the job runs in")
    parser.add_argument("--reference", required=True, type=Path, help="output of gatesyn ref, with its .boxes file beside it")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--libraries", required=True, type=Path, help="file of Liberty paths, one a line")
    parser.add_argument("--stages", type=Path, help="folder of synthesize -stages, for hints")
    parser.add_argument("--top", default="rce")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], help="an output that is not compared")
    parser.add_argument("--key", action="append", default=[], metavar="NAME=VALUE", help="a job key that the hints ask for")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s")
    args = parser.parse_args()

    inputs = args.work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    reference = inputs / "ref.v"
    if args.reference.resolve() != reference.resolve():
        shutil.copyfile(args.reference.resolve(), reference)
        shutil.copyfile(args.reference.resolve().with_name(args.reference.name + ".boxes"), inputs / "ref.v.boxes")
    netlist = inputs / "net.v"
    netlist.write_text(strip_outputs(args.netlist.resolve().read_text(), args.remove_port))
    hints = []
    if args.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages.resolve(), inputs / "stages")
        hints = ["in/stages"]

    libraries = [str(Path(line.strip()).resolve()) for line in args.libraries.read_text().splitlines() if line.strip()]
    constants = dict(item.split("=", 1) for item in args.constant)

    def listed(values):
        return "[" + ", ".join(f"'{value}'" for value in values) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    # two clocks: the pulse rule would need one timer for both, so glitches and crossings go unchecked here
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    lines += [f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.key)]
    lines += [f"threads: {args.threads}", f"budget_wall_s: {args.wall}", "report_json: 'report.json'", "log_file: 'eqcheck.log'"]
    (args.work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
