#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

# router: the layout stages' endpoint reports (report_checks -format end), in ps
SCENE = re.compile(r"^scene (\S+)$")
GROUP = re.compile(r"^min_delay/hold group \S+$")
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
FRAME = re.compile(r"^(|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


class InputError(Exception):
    pass


def read_router(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    scenes = {}
    slacks = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            scene = SCENE.match(line)
            if scene:
                slacks = scenes.setdefault(scene.group(1), {})
                continue
            if GROUP.match(line) or FRAME.match(line):
                continue
            endpoint = ENDPOINT.match(line)
            if not endpoint or slacks is None:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            name, slack = endpoint.group(1), float(endpoint.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
    if not scenes or not all(scenes.values()):
        raise InputError(f"{path} has no endpoints in {', '.join(sorted(scenes)) or 'any scene'}")
    return scenes


# sign-off: hold and removal rows of the timer's table for one mode and corner, in ns
def read_signoff(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\tmin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in ("hold", "output hold", "removal"):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{fields[4]}' is not a number")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise InputError(f"{path} has no hold slack rows")
    return slacks


def percentile(values, share):
    index = min(len(values) - 1, max(0, math.ceil(share * len(values)) - 1))
    return values[index]


def main():
    parser = argparse.ArgumentParser(
        description="hold margin of each layout stage from its slack against sign-off's, endpoint by endpoint")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=REPORT",
                        help="a stage's endpoint report, such as detail_route=LAYOUT/detail_route_hold_endpoints.rpt, "
                        "in the order of the flow")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder, holding MODE/CORNER/sta.tsv")
    parser.add_argument("--main-mode", default="func", help="mode of the scenes named by their corner alone")
    parser.add_argument("--extra", type=float, default=1.0, help="ps added to the difference that a margin covers")
    parser.add_argument("--window", type=float, default=50.0,
                        help="ps of router slack within which endpoints count for the margin")
    parser.add_argument("--scenes", default="SS FF shift_SS shift_FF",
                        help="scenes that every stage's report must hold")
    parser.add_argument("--share", type=float, default=0.99,
                        help="share of the differences that a stage before the last covers")
    args = parser.parse_args()

    try:
        stages = []
        for item in args.stage:
            name, _, path = item.partition("=")
            if not name or not path:
                raise InputError(f"--stage {item} is not NAME=REPORT")
            scenes = read_router(path)
            absent = [scene for scene in args.scenes.split() if scene not in scenes]
            if absent:
                raise InputError(f"{path} has no scene {', '.join(absent)}")
            stages.append((name, scenes))
        signoff = {}
        margins = {}
        # The last stage repairs for sign-off, so its margin covers the worst difference. An earlier
        # stage covers the given share and leaves the few ends beyond it to the stages after it,
        # whose parasitics come nearer sign-off's.
        for position, (name, scenes) in enumerate(stages):
            last = position == len(stages) - 1
            worst = None
            print(f"stage {name}: router - sign-off hold slack, ps")
            share = "p%g" % (100 * args.share)
            print(f"  {'scene':9s} {'ends':>6s} {'near':>6s} {'median':>7s} {share:>7s} {'p99.9':>7s} {'max':>7s} "
                  f"{'all':>7s}  worst end")
            for scene, router in sorted(scenes.items()):
                mode, corner = scene.split("_", 1) if "_" in scene else (args.main_mode, scene)
                key = (mode, corner)
                if key not in signoff:
                    signoff[key] = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"))
                reference = signoff[key]
                missing = sorted(set(router) - set(reference))
                if missing:
                    raise InputError(f"{name} {scene}: {len(missing)} endpoints have no sign-off slack, "
                                     f"such as {missing[0]}")
                unseen = len(set(reference) - set(router))
                # only ends that the router could still pad decide; far ends differ more and never get near
                near = sorted((router[end] - reference[end], end) for end in router if router[end] < args.window)
                every = sorted(router[end] - reference[end] for end in router)
                if not near:
                    raise InputError(f"{name} {scene}: no endpoint within {args.window} ps")
                values = [value for value, _ in near]
                print(f"  {scene:9s} {len(every):6d} {len(near):6d} {percentile(values, 0.5):7.2f} "
                      f"{percentile(values, args.share):7.2f} {percentile(values, 0.999):7.2f} {values[-1]:7.2f} "
                      f"{every[-1]:7.2f}  {near[-1][1]}")
                if unseen:
                    print(f"  {scene:9s} {unseen} sign-off endpoints are not in the router's report")
                covered = values[-1] if last else percentile(values, args.share)
                worst = covered if worst is None else max(worst, covered)
            margins[name] = max(0, math.ceil(worst + args.extra))
            rule = "worst" if last else f"{100 * args.share:g}% of near ends"
            print(f"  margin: {rule} {worst:.2f} + {args.extra:g} ps, rounded up: {margins[name]} ps")
    except (InputError, OSError) as error:
        print(f"hold margin: FAIL {error}")
        return 1
    print("hold margin: " + ", ".join(f"{name} {margin} ps" for name, margin in margins.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
