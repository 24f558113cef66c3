#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Each anchor is a line that the file holds exactly once, and the probe goes in front of it.
SLOT_CONTEXT_ANCHOR = "    assign phase[x] = phase_q;\n"
SLOT_POOL_ANCHOR = "  // The oldest reserved move whose span is all in staging asks for the write channel. It may pass an\n"
LOOKUP_ANCHOR = "    // outputs\n    assign look_page[x] = page_q;"

# cycles that each move context spends in each phase
MOVE_PROBE = """    // phase probe, added to a copy for measurement
    int unsigned probe_cycles [16];
    always @(posedge clk) begin
      if (!rst) probe_cycles[phase_q]++;
    end
    final begin
      $write("PROBE move %0d phases", 4 * INDEX + x);
      for (int p = 0; p < 16; p++) $write(" %0d", probe_cycles[p]);
      $write("\\n");
    end

"""

# reserved staging beats and cycles with a full R write queue, summed over the run
POOL_PROBE = """  // pool probe, added to a copy for measurement
  longint unsigned probe_reserved;
  int unsigned probe_full;
  int unsigned probe_cycles;
  always @(posedge clk) begin
    if (!rst) begin
      probe_reserved += 128 - pool_free_q;
      probe_full += stage_full;
      probe_cycles++;
    end
  end
  final begin
    $write("PROBE slot %0d reserved %0d full %0d cycles %0d\\n", INDEX, probe_reserved, probe_full, probe_cycles);
  end

"""

# cycles that each lookup context spends in each phase
LOOKUP_PROBE = """    // phase probe, added to a copy for measurement
    int unsigned probe_cycles [16];
    always @(posedge clk) begin
      if (!rst) probe_cycles[phase_q]++;
    end
    final begin
      $write("PROBE lookup %0d phases", x);
      for (int p = 0; p < 16; p++) $write(" %0d", probe_cycles[p]);
      $write("\\n");
    end

"""


def fail(message):
    print(f"phase probe: {message}", file=sys.stderr)
    sys.exit(1)


def insert(path, pairs):
    with open(path) as handle:
        text = handle.read()
    for anchor, probe in pairs:
        if text.count(anchor) != 1:
            fail(f"{path} does not hold the line {anchor.strip()!r} exactly once")
        text = text.replace(anchor, probe + anchor)
    return text


def instrument(args):
    os.makedirs(args.out, exist_ok=True)
    copies = [
        (args.slot, [(SLOT_CONTEXT_ANCHOR, MOVE_PROBE), (SLOT_POOL_ANCHOR, POOL_PROBE)]),
        (args.lookup, [(LOOKUP_ANCHOR, LOOKUP_PROBE)]),
    ]
    for path, pairs in copies:
        text = insert(path, pairs)
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            handle.write(text)


def phase_names(package, kind):
    enum = re.search(r"typedef enum[^{]*\{([^}]*)\}\s*" + kind + r"\s*;", package)
    if not enum:
        fail(f"no {kind} in the package")
    return [name.strip() for name in enum.group(1).split(",") if name.strip()]


def summarize(args):
    with open(args.pkg) as handle:
        package = handle.read()
    move_names = phase_names(package, "move_phase_t")
    lookup_names = phase_names(package, "look_phase_t")

    moves_total = [0] * 16
    lookups_total = [0] * 16
    contexts = 0
    lookups = 0
    reserved = 0
    full = 0
    cycles = 0
    slots = 0
    moves = None
    figure = None
    with open(args.log) as handle:
        for line in handle:
            line = line.strip()
            probe = re.match(r"PROBE (move|lookup) \d+ phases((?: \d+){16})$", line)
            if probe:
                counts = [int(value) for value in probe.group(2).split()]
                if probe.group(1) == "move":
                    contexts += 1
                    moves_total = [a + b for a, b in zip(moves_total, counts)]
                else:
                    lookups += 1
                    lookups_total = [a + b for a, b in zip(lookups_total, counts)]
            pool = re.match(r"PROBE slot \d+ reserved (\d+) full (\d+) cycles (\d+)$", line)
            if pool:
                slots += 1
                reserved += int(pool.group(1))
                full += int(pool.group(2))
                cycles = int(pool.group(3))
            done = re.search(r"(\d+) completions \((\d+) OK", line)
            if done:
                moves = int(done.group(2))
            measured = re.match(r"FIGURE axi_gbps (\S+)", line)
            if measured:
                figure = measured.group(1)
    if contexts == 0 or lookups == 0 or slots == 0 or not moves or not cycles:
        fail(f"{args.log} has no probe lines, no cycle count or no completion count")

    print(f"{contexts} move contexts, {lookups} lookup contexts, {slots} slots, {moves} moves, {cycles} cycles"
          + (f", {figure} GB/s" if figure else ""))
    print("move context cycles a move in each phase")
    for name, count in zip(move_names, moves_total):
        if name != "MOVE_IDLE":
            print(f"  {name:<20} {count / moves:7.1f}")
    busy = sum(moves_total) - moves_total[move_names.index("MOVE_IDLE")]
    print(f"  {'life':<20} {busy / moves:7.1f}")
    print(f"  move contexts busy on average {busy / cycles:.1f} of {contexts}")
    print("lookup context cycles a move in each phase")
    for name, count in zip(lookup_names, lookups_total):
        if name != "LOOK_IDLE":
            print(f"  {name:<20} {count / moves:7.1f}")
    print(f"staging beats reserved on average {reserved / cycles:.1f} of {128 * slots}")
    print(f"cycles with a full R write queue {full}")


def main():
    parser = argparse.ArgumentParser(description="Measures where the cycles of the moves go, in a simulation of copies of the slot and the lookup contexts.")
    commands = parser.add_subparsers(dest="command", required=True)
    add = commands.add_parser("instrument", help="write copies of the slot and the lookup contexts with the probes")
    add.add_argument("--slot", required=True)
    add.add_argument("--lookup", required=True)
    add.add_argument("--out", required=True, help="folder for the copies")
    add.set_defaults(run=instrument)
    read = commands.add_parser("summarize", help="cycles a move in each phase, from the run's log")
    read.add_argument("--pkg", required=True)
    read.add_argument("log")
    read.set_defaults(run=summarize)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
