#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The timer reads the routed design at one corner in one mode and prints, for every register and
# macro clock pin, its late and early arrival, then the slew at every pin of the clock network,
# found by walking the tree from each clock's port through every cell whose output carries the clock.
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
{read_sdc}
set_propagated_clock [all_clocks]
read_spef {spef}

foreach clock [all_clocks] {{
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {{
    if {{![get_property [get_property $pin instance] is_macro]}} {{
      puts "LATENCY $name [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] 0"
    }}
  }}
}}

set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  if {{![[$inst getMaster] isBlock]}} {{
    continue
  }}
  foreach iterm [$inst getITerms] {{
    if {{![$iterm isInputSignal]}} {{
      continue
    }}
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach clock [get_property $pin clocks] {{
      puts "LATENCY [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] 1"
    }}
  }}
}}

foreach clock [all_clocks] {{
  set name [get_name $clock]
  set port [$block findBTerm $name]
  if {{$port eq "NULL"}} {{
    continue
  }}
  set nets [list [$port getNet]]
  set seen {{}}
  while {{[llength $nets] > 0}} {{
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {{[dict exists $seen [$net getName]]}} {{
      continue
    }}
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {{
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      puts "SLEW $name $pin [get_property [get_pins $pin] slew_max]"
      if {{![$iterm isInputSignal] || [[$inst getMaster] isBlock]}} {{
        continue
      }}
      foreach output [$inst getITerms] {{
        if {{![$output isOutputSignal] || [$output getNet] eq "NULL"}} {{
          continue
        }}
        set out_pin "[$inst getName]/[[$output getMTerm] getName]"
        if {{[llength [get_property [get_pins $out_pin] clocks]] > 0}} {{
          lappend nets [$output getNet]
        }}
      }}
    }}
  }}
}}
puts "TIMER DONE"
"""

LIMIT = re.compile(r"^\s*set_max_transition\b(.*)$")


def clock_path_limit(sdc_files):
    """The tightest set_max_transition -clock_path of the constraints, or None."""
    limits = []
    for path in sdc_files:
        with open(path) as handle:
            for line in handle:
                match = LIMIT.match(line.split("#", 1)[0])
                if not match or "-clock_path" not in match.group(1):
                    continue
                numbers = [word for word in match.group(1).split() if re.fullmatch(r"[0-9.]+", word)]
                if not numbers:
                    raise ValueError(f"{path}: no value in '{line.strip()}'")
                limits.append(float(numbers[0]))
    return min(limits) if limits else None


def run_timer(command, mode, sdc_files, corner, spef, def_file, work):
    script = os.path.join(work, f"clocks_{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(f"# mode {mode} corner {corner}\n")
        handle.write(TIMER_SCRIPT.format(out=work, root=ROOT, corner=corner, def_file=def_file, spef=spef,
                                         read_sdc="\n".join(f"read_sdc {path}" for path in sdc_files)))
    result = subprocess.run(shlex.split(command) + [script], capture_output=True, text=True, cwd=ROOT,
                            timeout=3600)
    with open(os.path.join(work, f"clocks_{mode}_{corner}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "TIMER DONE" not in result.stdout:
        raise RuntimeError(f"the timer failed in {mode} at {corner} (exit {result.returncode}), see its log in {work}")
    latencies = {}
    slews = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "LATENCY":
            latencies.setdefault(words[1], []).append((words[2], float(words[3]), float(words[4]), words[5] == "1"))
        elif len(words) == 4 and words[0] == "SLEW":
            slews.setdefault(words[1], {})[words[2]] = float(words[3])
    if not latencies:
        raise RuntimeError(f"the timer reported no clock pin in {mode} at {corner}")
    return latencies, slews


def main():
    parser = argparse.ArgumentParser(description="Skew, insertion delay and clock-pin slew of each clock, "
                                     "at each corner and mode, on the routed design.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=SPEF",
                        help="a corner of the libraries and the parasitics read there")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]")
    parser.add_argument("--out", required=True, help="folder for the report and the timer's logs")
    parser.add_argument("--max-skew", type=float, help="limit on each clock's register skew, in the SDC's time unit")
    args = parser.parse_args()

    command = os.environ.get("CLOCK_TIMER", "")
    if not command:
        sys.exit("clock_report: CLOCK_TIMER names no timer command")
    os.makedirs(args.out, exist_ok=True)
    work = tempfile.mkdtemp(prefix="work_", dir=args.out)
    corners = [item.split("=", 1) for item in args.corner]
    modes = [(name, sdc.split(",")) for name, sdc in (item.split("=", 1) for item in args.mode)]

    failures = []
    rows = []
    over = []
    for mode, sdc_files in modes:
        limit = clock_path_limit(sdc_files)
        for corner, spef in corners:
            try:
                latencies, slews = run_timer(command, mode, sdc_files, corner, spef, args.def_file, work)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                failures.append(str(error))
                continue
            for clock, pins in sorted(latencies.items()):
                registers = [late for _, late, _, macro in pins if not macro]
                early = [early for _, _, early, macro in pins if not macro]
                macros = [late for _, late, _, macro in pins if macro]
                if not registers:
                    failures.append(f"{clock} reaches no register in {mode} at {corner}")
                    continue
                skew = max(registers) - min(registers)
                tree = slews.get(clock, {})
                worst_pin = max(tree, key=tree.get) if tree else None
                rows.append((mode, corner, clock, len(registers), min(early), sum(registers) / len(registers),
                             max(registers), skew, min(macros) if macros else None, max(macros) if macros else None,
                             tree[worst_pin] if worst_pin else None, worst_pin, limit))
                if args.max_skew is not None and skew > args.max_skew:
                    failures.append(f"{clock} in {mode} at {corner}: skew {skew:.1f} over {args.max_skew:.1f}")
                if limit is not None:
                    for pin, slew in sorted(slews.get(clock, {}).items()):
                        if slew > limit:
                            over.append((mode, corner, clock, pin, slew, limit))

    report = os.path.join(args.out, "clocks.txt")
    with open(report, "w") as handle:
        header = ("mode", "corner", "clock", "registers", "earliest", "mean", "latest", "skew",
                  "macros_from", "macros_to", "worst_slew", "at", "slew_limit")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join("-" if value is None else f"{value:.1f}" if isinstance(value, float) else str(value)
                                   for value in row) + "\n")
        for mode, corner, clock, pin, slew, limit in over:
            handle.write(f"over\t{mode}\t{corner}\t{clock}\t{pin}\t{slew:.1f}\t{limit:.1f}\n")
    with open(report) as handle:
        print(handle.read(), end="")

    for mode, corner, clock, pin, slew, limit in over[:20]:
        failures.append(f"{clock} in {mode} at {corner}: slew {slew:.1f} at {pin}, over {limit:.1f}")
    if len(over) > 20:
        failures.append(f"and {len(over) - 20} more pins over the clock slew limit")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("CLOCKS FAIL")
        sys.exit(1)
    print("CLOCKS PASS")


if __name__ == "__main__":
    main()
