#!/usr/bin/env python3
"""The hand-off SDC of one mode, and its check against the routed design's timing.

`write` takes the constraints as the timer wrote them after reading the project's SDC on the
routed design, and makes them fit for any SDC reader: the writer's banner goes, the units are
stated, clocks are named by get_clocks, and every case setting, derate and timing exception gets
the reason that stands above it in the project's SDC. An exception without one stops the script.

`compare` holds the figures of the read-back session to those of the routed session.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

REASONED = ("set_case_analysis", "set_timing_derate", "set_false_path", "set_multicycle_path",
            "set_max_delay", "set_min_delay", "set_disable_timing", "set_clock_groups")
OBJECT = re.compile(r"\[(?:get_\w+|all_\w+)(?P<options>(?:\s+-\w+)*)\s*(?:\{(?P<braced>[^}]*)\}|(?P<bare>[^\]\s]+))?\s*\]")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PORT_BUDGET = ("port budgets count from the clock arrival at the named register, the one nearest the "
               "mean of its clock's registers at this corner")
BARE_CLOCK = re.compile(r"^(set_clock_uncertainty(?:\s+-\w+)*\s+[-\d.]+)\s+([A-Za-z_][\w]*)\s*$")


class InputError(Exception):
    pass


def logical_lines(text):
    """Lines with their continuations joined, each with the physical lines it came from."""
    joined, pending = [], []
    for line in text.splitlines():
        pending.append(line)
        if line.endswith("\\"):
            continue
        joined.append((" ".join(part.rstrip("\\").strip() for part in pending), pending))
        pending = []
    if pending:
        raise InputError("the SDC ends inside a continued line")
    return joined


def signature(command):
    """Command name, options, numbers and object names of one SDC command."""
    names = []
    for match in OBJECT.finditer(command):
        listed = match.group("braced") if match.group("braced") is not None else match.group("bare") or ""
        names.extend(listed.split())
    plain = OBJECT.sub(" ", command).replace("[list", " ").replace("]", " ")
    words = plain.split()
    options = frozenset(word for word in words[1:] if word.startswith("-") and not NUMBER.match(word)
                        and word not in ("-from", "-to", "-through"))
    numbers = tuple(sorted(float(word) for word in words[1:] if NUMBER.match(word)))
    return words[0], options, numbers, names


def source_reasons(text):
    """Each command of the project's SDC with the comment that explains it.

    The first comment line of a paragraph is its label. The lines under it, or a comment that
    stands right above a later command of the paragraph, are a reason, which holds for the
    commands below it up to the next reason or blank line. A command with no reason keeps the
    paragraph's label.
    """
    entries = []
    label, reason, block, after_blank = "", [], [], True
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped:
            label, reason, block, after_blank = "", [], [], True
            continue
        if stripped.startswith("#"):
            comment = stripped.lstrip("#").strip()
            if after_blank and not block:
                label = comment
            else:
                block.append(comment)
            after_blank = False
            continue
        if block:
            reason, block = block, []
        after_blank = False
        if stripped.split()[0] in REASONED:
            entries.append((signature(stripped), reason or [label]))
    return entries


def fits(name, pattern):
    """A written name against a pattern of the project's SDC; a library cell also by its cell name."""
    return fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("/")[-1], pattern)


def matches(written, source):
    name, options, numbers, names = written
    source_name, source_options, source_numbers, patterns = source
    if (name, options, numbers) != (source_name, source_options, source_numbers):
        return False
    return all(any(fits(item, pattern) for pattern in patterns) for item in names) and \
        all(any(fits(item, pattern) for item in names) for pattern in patterns)


def reason_for(command, entries):
    written = signature(command)
    found = {tuple(reason) for source, reason in entries if matches(written, source)}
    if not found:
        raise InputError(f"no command of the project's SDC explains: {command}")
    if len(found) > 1:
        raise InputError(f"commands with different reasons match: {command}")
    return list(found.pop())


def write(source_path, written_path, output_path):
    entries = source_reasons(source_path.read_text())
    out = ["set_units -time ps -capacitance fF"]
    last_reason = None
    for command, physical in logical_lines(written_path.read_text()):
        if not command or command.startswith("#"):
            continue
        word = command.split()[0]
        bare = BARE_CLOCK.match(command)
        if bare:
            physical = [f"{bare.group(1)} [get_clocks {{{bare.group(2)}}}]"]
        if word in ("set_input_delay", "set_output_delay") and "-reference_pin" in command:
            reason = [PORT_BUDGET]
            if reason != last_reason:
                out.append(f"# {PORT_BUDGET}")
                last_reason = reason
        elif word in REASONED:
            reason = reason_for(command, entries)
            if reason != last_reason:
                out.extend(f"# {line}" for line in reason)
                last_reason = reason
        else:
            last_reason = None
        out.extend(physical)
    if not any(line.startswith("create_clock") for line in out):
        raise InputError(f"{written_path} creates no clock")
    output_path.write_text("\n".join(out) + "\n")


def read_figures(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    figures = {"setup": None, "hold": None, "unconstrained": [], "no_input_delay": [], "unread_input": []}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key in ("setup", "hold"):
            figures[key] = float(value)
        elif key in figures:
            figures[key].append(value)
        else:
            raise InputError(f"{path}: unknown line {line!r}")
    if figures["setup"] is None or figures["hold"] is None:
        raise InputError(f"{path} has no worst slack")
    return figures


def compare(label, routed_path, read_path):
    routed, read = read_figures(routed_path), read_figures(read_path)
    faults = []
    for check in ("setup", "hold"):
        if abs(routed[check] - read[check]) > 0.005:
            faults.append(f"worst {check} slack {read[check]:.2f} ps, routed {routed[check]:.2f} ps")
    if read["unconstrained"]:
        faults.append(f"{len(read['unconstrained'])} unconstrained endpoints: {' '.join(read['unconstrained'][:8])}")
    for kind in ("no_input_delay", "unread_input"):
        if sorted(read[kind]) != sorted(routed[kind]):
            extra = sorted(set(read[kind]) - set(routed[kind]))
            gone = sorted(set(routed[kind]) - set(read[kind]))
            faults.append(f"{kind} differs from the routed session: added {' '.join(extra) or 'none'}, gone {' '.join(gone) or 'none'}")
    figures = (f"setup {read['setup']:.2f} ps (routed {routed['setup']:.2f}), hold {read['hold']:.2f} ps "
               f"(routed {routed['hold']:.2f}), unconstrained {len(read['unconstrained'])}, "
               f"unread inputs {len(read['unread_input'])}, inputs without delay {len(read['no_input_delay'])}")
    if faults:
        for fault in faults:
            print(f"views-sdc: {label}: {fault}")
        print(f"views-sdc: FAIL {label}: {figures}")
        return False
    print(f"views-sdc: PASS {label}: {figures}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--source", required=True, type=Path, help="the project's SDC of the mode")
    writer.add_argument("--written", required=True, type=Path, help="the SDC as the timer wrote it")
    writer.add_argument("-o", "--output", required=True, type=Path)
    checker = commands.add_parser("compare")
    checker.add_argument("--label", required=True)
    checker.add_argument("--routed", required=True, type=Path, help="figures of the routed session")
    checker.add_argument("--read", required=True, type=Path, help="figures of the read-back session")
    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args.source, args.written, args.output)
            return 0
        return 0 if compare(args.label, args.routed, args.read) else 1
    except (InputError, OSError, ValueError) as error:
        print(f"views-sdc: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
