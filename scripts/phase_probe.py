#!/usr/bin/env python3
import argparse
import re
import sys

ANCHOR = "    // outputs\n    assign ctx_page[x] = page_q;"

# Counts the cycles that each context spends in each phase and prints them at the end of the run.
PROBE = """    // phase probe, added to a copy for measurement
    int unsigned probe_cycles [16];
    int unsigned probe_tail;
    always @(posedge clk) begin
      probe_cycles[phase_q]++;
      if (tail_q) probe_tail++;
    end
    final begin
      $write("PROBE context %0d tail %0d phases", BASE + x, probe_tail);
      for (int p = 0; p < 16; p++) $write(" %0d", probe_cycles[p]);
      $write("\\n");
    end

"""


def fail(message):
    print(f"phase probe: {message}", file=sys.stderr)
    sys.exit(1)


def instrument(args):
    with open(args.slot) as handle:
        text = handle.read()
    if text.count(ANCHOR) != 1:
        fail(f"{args.slot} does not hold the outputs of a context exactly once")
    with open(args.out, "w") as handle:
        handle.write(text.replace(ANCHOR, PROBE + ANCHOR))


def summarize(args):
    with open(args.pkg) as handle:
        enum = re.search(r"typedef enum[^{]*\{([^}]*)\}\s*phase_t", handle.read())
    if not enum:
        fail(f"no phase_t in {args.pkg}")
    names = [name.strip() for name in enum.group(1).split(",") if name.strip()]

    totals = [0] * 16
    contexts = 0
    tail = 0
    moves = None
    with open(args.log) as handle:
        for line in handle:
            probe = re.match(r"PROBE context \d+ tail (\d+) phases((?: \d+){16})$", line.strip())
            if probe:
                contexts += 1
                tail += int(probe.group(1))
                totals = [a + int(b) for a, b in zip(totals, probe.group(2).split())]
            done = re.search(r"(\d+) completions \((\d+) OK", line)
            if done:
                moves = int(done.group(2))
    if contexts == 0 or not moves:
        fail(f"{args.log} has no probe lines or no completion count")

    print(f"{contexts} contexts, {moves} moves; cycles a move in each phase")
    for name, cycles in zip(names, totals):
        print(f"  {name:<20} {cycles / moves:7.1f}")
    print(f"  {'tail (beside)':<20} {tail / moves:7.1f}")
    print(f"  {'all phases':<20} {sum(totals) / moves:7.1f}")


def main():
    parser = argparse.ArgumentParser(description="Measures the phases of the moves in a simulation of a copy of the slot.")
    commands = parser.add_subparsers(dest="command", required=True)
    add = commands.add_parser("instrument", help="write a copy of the slot with the probe")
    add.add_argument("--slot", required=True)
    add.add_argument("--out", required=True)
    add.set_defaults(run=instrument)
    read = commands.add_parser("summarize", help="cycles a move in each phase, from the run's log")
    read.add_argument("--pkg", required=True)
    read.add_argument("log")
    read.set_defaults(run=summarize)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
