#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each reset reaches its masked outputs through the clear pin of its synchronizer's first flop.
# Sign-off times no clear-to-output arc, so the timer enables those arcs here and prints the
# latest arrival of a falling reset at each output, at the slow corner on sign-off's parasitics.
TIMER_SCRIPT = r"""
set ::env(RESULTS_DIR) {out}
source {root}/flow/common.tcl
lassign [library_files {corner}] lefs libs
foreach lef $lefs {{
  read_lef $lef
}}
foreach lib $libs {{
  read_liberty $lib
}}
read_def {def_file}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
read_spef {spef}
set sta_preset_clear_arcs_enabled 1

foreach {{reset output}} {{{pairs}}} {{
  set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $output] -path_delay max_fall]
  foreach path $paths {{
    set last [lindex [get_property $path points] end]
    puts "RESET_PATH $reset $output [get_property $last arrival]"
  }}
}}
puts "RESET_PATH_DONE"
"""

PAIRS = [("rst_n", "req_ready"), ("rst_n", "axi_rready"), ("rst_n", "axi_bready"), ("reg_rst_n", "reg_ack")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--max-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    command = os.environ.get("RESET_TIMER", "")
    if not command:
        sys.exit("reset-path: RESET_TIMER names no timer command")
    for path in (args.def_file, args.sdc, args.spef):
        if not os.path.isfile(path):
            sys.exit(f"reset-path: FAIL, {path} is missing")

    os.makedirs(args.out, exist_ok=True)
    pairs = " ".join(f"{reset} {output}" for reset, output in PAIRS)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=args.out, delete=False) as handle:
        handle.write(TIMER_SCRIPT.format(out=os.path.abspath(args.out), root=ROOT, corner=args.corner,
                                         def_file=os.path.abspath(args.def_file), sdc=os.path.abspath(args.sdc),
                                         spef=os.path.abspath(args.spef), pairs=pairs))
        script = handle.name
    result = subprocess.run(shlex.split(command) + [script], capture_output=True, text=True, cwd=ROOT, timeout=1800)
    log = os.path.join(args.out, "timer.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "RESET_PATH_DONE" not in result.stdout:
        sys.exit(f"reset-path: FAIL, the timer stopped with status {result.returncode}, see {log}")

    arrivals = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields or fields[0] != "RESET_PATH":
            continue
        if len(fields) != 4:
            sys.exit(f"reset-path: FAIL, unparsed line '{line}'")
        try:
            arrival_ns = float(fields[3]) / 1000.0
        except ValueError:
            sys.exit(f"reset-path: FAIL, unparsed arrival in '{line}'")
        key = (fields[1], fields[2])
        arrivals[key] = max(arrivals.get(key, arrival_ns), arrival_ns)

    failed = False
    for reset, output in PAIRS:
        if (reset, output) not in arrivals:
            print(f"reset-path: no timed path from {reset} to {output}")
            failed = True
            continue
        arrival = arrivals[(reset, output)]
        verdict = "over" if arrival > args.max_ns else "within"
        print(f"{reset} falls at {output} after {arrival:.3f} ns at {args.corner}, {verdict} {args.max_ns:.3f} ns")
        failed = failed or arrival > args.max_ns
    print("reset-path: FAIL" if failed else "reset-path: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
