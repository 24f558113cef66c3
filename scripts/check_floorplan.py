#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# interface edges of the plan: patterns, allowed edges, and where along the edge
PIN_SIDES = [
    (["clk", "rst_n"], {"south"}, "middle"),
    (["req_*", "cpl_*"], {"notch_west", "notch_south"}, None),
    (["hz_*"], {"west"}, None),
    (["reg_*", "scan_*", "test_mode"], {"west"}, "north_end"),
    (["axi_*"], {"south"}, None),
]

# the coordinate that runs along each edge
EDGE_AXES = {"south": "x", "west": "y", "notch_west": "y", "notch_south": "x", "east": "y", "north": "x"}


class CheckError(Exception):
    pass


def split_list(text):
    # a Tcl list of words and braced groups, as the settings write them
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
        elif text[i] == "{":
            depth = 1
            j = i + 1
            while j < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                raise CheckError("unbalanced braces in %r" % text)
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def read_settings(path):
    # Tcl evaluates the file, since settings may read the environment and join paths
    if not os.path.exists(path):
        raise CheckError("no settings file %s" % path)
    script = ("source {%s}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {![array exists ::$name]} {\n"
              "    puts \"[binary encode hex [encoding convertto utf-8 $name]] "
              "[binary encode hex [encoding convertto utf-8 [set ::$name]]]\"\n"
              "  }\n"
              "}\n" % path)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except OSError as error:
        raise CheckError("cannot run tclsh for the settings: %s" % error)
    if result.returncode != 0:
        raise CheckError("settings %s do not evaluate: %s" % (path, result.stderr.strip()))
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[bytes.fromhex(name).decode()] = bytes.fromhex(value).decode()

    def value(name):
        if name not in values:
            raise CheckError("settings %s set no %s" % (path, name))
        return values[name]

    return value, split_list


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("no LEF file %s" % path)
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
    return masters


def def_statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    if start is None:
        return []
    end = text.index("END %s" % section, start.end())
    body = text[start.end():end]
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    if not os.path.exists(path):
        raise CheckError("no DEF file %s" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if units is None or die is None:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    dbu = float(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        item = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": None, "halo": None}
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place:
            item.update(status=place.group(1), x=int(place.group(2)) / dbu, y=int(place.group(3)) / dbu,
                        orient=place.group(4))
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        if halo:
            item["halo"] = tuple(int(v) / dbu for v in halo.groups())
        components[words[1]] = item

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        item = {"net": None, "direction": None, "use": "SIGNAL", "special": "+ SPECIAL" in statement,
                "layers": [], "x": None, "y": None}
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        item["net"] = net.group(1) if net else None
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        item["direction"] = direction.group(1) if direction else None
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        item["use"] = use.group(1) if use else "SIGNAL"
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            item["layers"].append((layer, int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu))
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place:
            item["x"] = int(place.group(2)) / dbu
            item["y"] = int(place.group(3)) / dbu
        pins[words[1]] = item

    blockages = []
    block = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if block:
        for statement in block.group(1).split(";"):
            if "PLACEMENT" in statement and "+ SOFT" not in statement and "PARTIAL" not in statement:
                for x1, y1, x2, y2 in re.findall(
                        r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    blockages.append((int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu))

    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", statement))
        nets[words[1]] = {"connections": connections, "layers": routed}

    special = {}
    for statement in def_statements(text, "SPECIALNETS"):
        words = statement.split()
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        special[words[1]] = {"use": use.group(1) if use else "SIGNAL",
                             "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", statement))}
    return {"dbu": dbu, "die": points, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "special": special}


def netlist_cells(path):
    if not os.path.exists(path):
        raise CheckError("no netlist %s" % path)
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    cells = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                cells.append(match.group(1))
    return cells


def outline(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise CheckError("the die is not an L of six corners: %s" % points)
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    corner_x, corner_y = xs[1], ys[1]
    if (corner_x, ys[-1]) not in points or (xs[-1], corner_y) not in points or (xs[-1], ys[-1]) in points:
        raise CheckError("the die's notch is not at its north-east corner: %s" % points)
    return width, height, corner_x, corner_y


def area_l(width, height, notch_width, notch_height):
    return width * height - notch_width * notch_height


def overlaps(a, b, tolerance=0.0005):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def covered(box, rects, tolerance=0.0005):
    # whether the union of rects covers box, by a scan over the rects' own coordinates
    xs = sorted({box[0], box[2]} | {r[0] for r in rects if box[0] < r[0] < box[2]} | {r[2] for r in rects if box[0] < r[2] < box[2]})
    ys = sorted({box[1], box[3]} | {r[1] for r in rects if box[1] < r[1] < box[3]} | {r[3] for r in rects if box[1] < r[3] < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 < tolerance or y1 - y0 < tolerance:
                continue
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] - tolerance <= cx <= r[2] + tolerance and r[1] - tolerance <= cy <= r[3] + tolerance for r in rects):
                return False
    return True


def placed_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def edges_of(pin, width, height, corner_x, corner_y):
    x, y = pin["x"], pin["y"]
    near = 1.0
    edges = []
    if abs(y) < near:
        edges.append("south")
    if abs(x) < near:
        edges.append("west")
    if abs(x - corner_x) < near and y > corner_y - near:
        edges.append("notch_west")
    if abs(y - corner_y) < near and x > corner_x - near:
        edges.append("notch_south")
    if abs(x - width) < near and y < corner_y + near:
        edges.append("east")
    if abs(y - height) < near and x < corner_x + near:
        edges.append("north")
    return edges


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}


def port_matches(name, pattern):
    # brackets in a pattern are a bus bit, as in the port names, and not a set of characters
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def name_list(names, limit=8):
    shown = " ".join(names[:limit])
    return shown + (" and %d more" % (len(names) - limit) if len(names) > limit else "")


def pin_edge(box, orient):
    # all pins of the macros lie on the left edge of the master, which MY turns to the right
    return "right" if orient in ("FN", "S") else "left"


class Checker:
    def __init__(self, args):
        self.args = args
        self.results = []
        self.value, self.split = read_settings(args.settings)
        platform = self.value("platform_dir")
        lefs = args.lef
        if not lefs:
            lefs = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)
                    for flavour in self.split(self.value("vt_flavours"))]
            lefs += [os.path.join(platform, "lef", "%s.lef" % master) for master in self.split(self.value("macro_masters"))]
        self.masters = read_lefs(lefs)
        self.design = read_def(args.def_file)
        self.width, self.height, self.corner_x, self.corner_y = outline(self.design["die"])

    def report(self, name, failures, summary):
        self.results.append((name, not failures))
        print("%s  %-12s %s" % ("PASS" if not failures else "FAIL", name, summary))
        for failure in failures[:12]:
            print("        %s" % failure)
        if len(failures) > 12:
            print("        and %d more" % (len(failures) - 12))

    def pending(self, key):
        # a miss of the project's own checks may stand in the pending list, a row a key
        if not self.args.pending or not os.path.exists(self.args.pending):
            return None
        for line in open(self.args.pending):
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
        return None

    def master(self, component):
        name = component["master"]
        if name not in self.masters:
            raise CheckError("no LEF for %s" % name)
        return self.masters[name]

    def is_macro(self, component):
        return self.master(component)["class"].startswith("BLOCK")

    def check_outline(self):
        site = float(self.value("site_width"))
        row = float(self.value("row_height"))
        notch_width = self.width - self.corner_x
        notch_height = self.height - self.corner_y
        failures = []
        for label, length, step in (("W", self.width, site), ("H", self.height, row),
                                    ("notch width", notch_width, site), ("notch height", notch_height, row)):
            if abs(length / step - round(length / step)) > 1e-6:
                failures.append("%s %.3f um is off the %.3f um grid" % (label, length, step))
        for label, length, name in (("W", self.width, "die_width"), ("H", self.height, "die_height"),
                                    ("notch width", notch_width, "notch_width"), ("notch height", notch_height, "notch_height")):
            fixed = float(self.value(name))
            if abs(length - fixed) > 0.0005:
                failures.append("%s %.3f um is not the fixed %.3f um" % (label, length, fixed))
        for label, share, length, total, step in (
                ("width", float(self.value("notch_width_share")), notch_width, self.width, site),
                ("height", float(self.value("notch_height_share")), notch_height, self.height, row)):
            if abs(length - share * total) > step:
                failures.append("notch %s %.3f um is not %.2f of %.3f um" % (label, length, share, total))
        self.report("outline", failures, "W %.3f um, H %.3f um, notch %.3f x %.3f um, L %.1f um2" % (
            self.width, self.height, notch_width, notch_height,
            area_l(self.width, self.height, notch_width, notch_height)))

    def core_area(self):
        margin = float(self.value("core_margin"))
        return area_l(self.width - 2 * margin, self.height - 2 * margin, self.width - self.corner_x,
                      self.height - self.corner_y)

    def netlist_area(self, path):
        cell_area = 0.0
        macro_area = 0.0
        unknown = set()
        for name in netlist_cells(path):
            if name not in self.masters:
                unknown.add(name)
                continue
            width, height = self.masters[name]["size"]
            if self.masters[name]["class"].startswith("BLOCK"):
                macro_area += width * height
            else:
                cell_area += width * height
        return cell_area, macro_area, unknown

    def check_utilization(self):
        target = float(self.value("utilization"))
        tolerance = float(self.value("utilization_tolerance"))
        cell_area, macro_area, unknown = self.netlist_area(self.args.netlist)
        failures = ["netlist cell %s has no LEF" % name for name in sorted(unknown)]
        # a layout of the same outline may start from no more cell area than the netlist that set it
        if self.args.no_larger_than:
            limit, _, unknown = self.netlist_area(self.args.no_larger_than)
            failures += ["netlist cell %s of %s has no LEF" % (name, self.args.no_larger_than) for name in sorted(unknown)]
            if cell_area > limit + 0.005:
                failures.append("netlist cell area %.1f um2 is over the %.1f um2 of %s"
                                % (cell_area, limit, self.args.no_larger_than))
        core = self.core_area()
        starting = 100.0 * (cell_area + macro_area) / core
        # the target is that of the netlist that fixed the outline: by default the netlist itself, or the
        # one --outline-netlist names, beside which the netlist's own figure is only reported
        judged = (starting, cell_area, macro_area)
        source = ""
        own = ""
        if self.args.outline_netlist:
            outline_cells, outline_macros, unknown = self.netlist_area(self.args.outline_netlist)
            failures += ["netlist cell %s of %s has no LEF" % (name, self.args.outline_netlist) for name in sorted(unknown)]
            judged = (100.0 * (outline_cells + outline_macros) / core, outline_cells, outline_macros)
            source = " of the outline netlist %s" % self.args.outline_netlist
            own = ", this netlist %.2f%% (cells %.1f um2, macros %.1f um2)" % (starting, cell_area, macro_area)
        if abs(judged[0] - target) > tolerance:
            failures.append("starting utilization %.2f%%%s is not %.1f%% within %.1f" % (judged[0], source, target, tolerance))
        pending = self.pending("starting_utilization")
        if pending is not None and not failures:
            failures.append("signoff/pending lists starting_utilization, which is met")
        elif pending is not None and not [f for f in failures if not f.startswith("starting utilization")]:
            self.results.append(("utilization", True))
            print("OPEN  %-12s starting %.2f%%%s in the fixed outline (cells %.1f um2, macros %.1f um2, core L %.1f um2), "
                  "specified %.1f%%%s; pending: %s" % ("utilization", judged[0], source, judged[1], judged[2], core, target,
                                                      own, pending))
            return
        placed = 0.0
        for component in self.design["components"].values():
            width, height = self.master(component)["size"]
            placed += width * height
        self.report("utilization", failures,
                    "starting %.2f%%%s (cells %.1f um2, macros %.1f um2, core L %.1f um2)%s, placed %.2f%% with taps and repairs"
                    % (judged[0], source, judged[1], judged[2], core, own, 100.0 * placed / core))

    def check_macros(self):
        components = self.design["components"]
        macros = {name: c for name, c in components.items() if self.is_macro(c)}
        allowed = set(self.split(self.value("allowed_orientations")))
        halo = float(self.value("macro_halo"))
        margin = float(self.value("core_margin"))
        expected = dict(zip(*[iter(self.split(self.value("macro_counts")))] * 2))
        failures = []
        counts = {}
        for component in macros.values():
            counts[component["master"]] = counts.get(component["master"], 0) + 1
        for master, count in expected.items():
            if counts.get(master, 0) != int(count):
                failures.append("%d %s, the plan has %s" % (counts.get(master, 0), master, count))
        boxes = {}
        for name, component in sorted(macros.items()):
            if component["status"] not in ("FIXED", "FIRM"):
                failures.append("%s is %s, not fixed" % (name, component["status"]))
                continue
            orientation = ORIENTATIONS.get(component["orient"], component["orient"])
            if orientation not in allowed:
                failures.append("%s is %s, not one of %s" % (name, orientation, " ".join(sorted(allowed))))
            box = placed_box(component, self.master(component))
            boxes[name] = box
            if not self.inside_core(box, margin):
                failures.append("%s lies outside the core" % name)
        for first in sorted(boxes):
            for second in sorted(boxes):
                if first < second and overlaps(boxes[first], boxes[second]):
                    failures.append("%s overlaps %s" % (first, second))
        self.report("orientation", failures, "%d macros, %s" % (len(macros), ", ".join(
            "%d %s" % (count, master) for master, count in sorted(counts.items()))))

        failures = []
        core = (margin, margin, self.width - margin, self.height - margin)
        cells = [(name, c) for name, c in components.items() if not self.is_macro(c) and c["status"]]
        for name, box in sorted(boxes.items()):
            component = macros[name]
            if component["halo"] is None or min(component["halo"]) < halo - 1e-6:
                failures.append("%s has halo %s, less than %.2f um" % (name, component["halo"], halo))
            keep_out = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                        min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
            if not covered(keep_out, self.design["blockages"]):
                failures.append("%s has no placement keep-out over its halo" % name)
            for cell_name, cell in cells:
                if overlaps(placed_box(cell, self.master(cell)), keep_out):
                    failures.append("%s lies in the halo of %s" % (cell_name, name))
            # the pin edge must face open space: a channel, not another macro or the core's edge
            side = pin_edge(box, component["orient"])
            reach = 2 * halo
            face = (box[0] - reach, box[1], box[0], box[3]) if side == "left" else (box[2], box[1], box[2] + reach, box[3])
            if face[0] < core[0] - 1e-6 or face[2] > core[2] + 1e-6:
                failures.append("%s has its pins against the core's edge" % name)
            for other, other_box in boxes.items():
                if other != name and overlaps(face, other_box):
                    failures.append("%s has its pins against %s" % (name, other))
        self.report("keep-outs", failures, "%d macros against a halo of %.2f um, their keep-outs and pin edges"
                    % (len(boxes), halo))

    def inside_core(self, box, margin):
        if box[0] < margin - 1e-6 or box[1] < margin - 1e-6:
            return False
        if box[2] > self.width - margin + 1e-6 or box[3] > self.height - margin + 1e-6:
            return False
        notch = (self.corner_x - margin, self.corner_y - margin, self.width, self.height)
        return not overlaps(box, notch)

    def pin_side(self, pin):
        return edges_of(pin, self.width, self.height, self.corner_x, self.corner_y)

    def check_pins(self):
        failures = []
        counts = {}
        top = int(re.sub(r"\D", "", self.value("signal_layers").split("-")[-1]))
        for name, pin in sorted(self.design["pins"].items()):
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                failures.append("%s is not placed" % name)
                continue
            for layer in pin["layers"]:
                if int(re.sub(r"\D", "", layer[0]) or 0) > top:
                    failures.append("%s is on %s, above M%d" % (name, layer[0], top))
            edges = self.pin_side(pin)
            rule = next(((sides, where) for patterns, sides, where in PIN_SIDES
                         if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
            if rule is None:
                failures.append("%s belongs to no interface" % name)
                continue
            sides, where = rule
            if not set(edges) & sides:
                failures.append("%s is on %s, not %s" % (name, "/".join(edges) or "no edge", " or ".join(sorted(sides))))
                continue
            if where == "middle" and abs(pin["x"] - self.width / 2) > 0.1 * self.width:
                failures.append("%s at x %.2f um is not in the middle of the south edge" % (name, pin["x"]))
            if where == "north_end" and pin["y"] < 0.75 * self.height:
                failures.append("%s at y %.2f um is not at the north end of the west edge" % (name, pin["y"]))
            for edge in edges:
                counts[edge] = counts.get(edge, 0) + 1
        self.report("pins", failures, ", ".join("%s %d" % item for item in sorted(counts.items())))

    def check_pin_order(self):
        path = self.args.pin_order
        try:
            reference = read_def(path)
        except (OSError, ValueError, IndexError) as error:
            raise CheckError("cannot read the reference %s: %s" % (path, error))
        reference_pins = signal_pins(reference)
        if not reference_pins:
            raise CheckError("the reference %s has no signal pins" % path)
        outline_reference = outline(reference["die"])
        pins = signal_pins(self.design)
        edges = {name: tuple(self.pin_side(pin)) if pin["x"] is not None else () for name, pin in pins.items()}
        reference_edges = {name: tuple(edges_of(pin, *outline_reference)) if pin["x"] is not None else ()
                           for name, pin in reference_pins.items()}
        failures = []

        only_reference = sorted(set(reference_pins) - set(pins), key=natural)
        only_here = sorted(set(pins) - set(reference_pins), key=natural)
        absent = self.args.pin_order_absent
        for pattern in absent:
            if not any(port_matches(name, pattern) for name in reference_pins):
                failures.append("--pin-order-absent %s matches no port of the reference" % pattern)
        for name in only_reference:
            if not any(port_matches(name, pattern) for pattern in absent):
                failures.append("%s is in the reference, not in this layout" % name)
        for name in only_here:
            failures.append("%s is in this layout, not in the reference" % name)

        common = sorted(set(pins) & set(reference_pins), key=natural)
        for name in common:
            if edges[name] != reference_edges[name]:
                failures.append("%s is on %s, on %s in the reference" % (
                    name, "/".join(edges[name]) or "no edge", "/".join(reference_edges[name]) or "no edge"))

        counts = []
        for edge, axis in EDGE_AXES.items():
            names = [name for name in common if edge in edges[name] and edge in reference_edges[name]]
            if not names:
                continue
            order = sorted(names, key=lambda name: (pins[name][axis], natural(name)))
            reference_order = sorted(names, key=lambda name: (reference_pins[name][axis], natural(name)))
            differing = [i for i, (here, there) in enumerate(zip(order, reference_order)) if here != there]
            for i in differing[:4]:
                failures.append("%s, pin %d of %d: %s here, %s in the reference" % (
                    edge, i + 1, len(names), order[i], reference_order[i]))
            if len(differing) > 4:
                failures.append("%s: %d of %d pins out of the reference's order" % (edge, len(differing), len(names)))
            counts.append("%s %d" % (edge, len(names)))

        summary = "%d pins in both layouts, compared on %s against %s" % (len(common), ", ".join(counts) or "no edge", path)
        if only_reference:
            summary += ", %d only in the reference (%s)" % (len(only_reference), name_list(only_reference))
        if only_here:
            summary += ", %d only in this layout (%s)" % (len(only_here), name_list(only_here))
        self.report("pin order", failures, summary)

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, {"connections": []})["connections"]:
            if component == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif component in self.design["components"]:
                master = self.master(self.design["components"][component])
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    return (component, pin)
        return None

    def net_of(self, component, pin):
        return self.pin_nets.get((component, pin))

    def passes_through(self, component):
        # buffers and inverters, by their single signal input and output
        master = self.master(self.design["components"][component])
        signals = [(p, d) for p, d in master["pins"].items() if d["use"] not in ("POWER", "GROUND")]
        return len(signals) == 2 and sorted(d["direction"] for _, d in signals) == ["INPUT", "OUTPUT"] \
            and not master["name"].startswith(("SDF", "DFF", "ICG"))

    def loads(self, net, seen=None):
        # the sinks that a net reaches through buffers and inverters
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for component, pin in self.design["nets"].get(net, {"connections": []})["connections"]:
            if component == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("PIN", pin))
                continue
            if component not in self.design["components"]:
                continue
            master = self.master(self.design["components"][component])
            if master["pins"].get(pin, {}).get("direction") != "INPUT":
                continue
            if self.passes_through(component):
                output = next(p for p, d in master["pins"].items() if d["direction"] == "OUTPUT")
                onward = self.net_of(component, output)
                if onward:
                    found.extend(self.loads(onward, seen))
            else:
                found.append((component, pin))
        return found

    def clock_of(self, component):
        net = self.net_of(component, "CLK")
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(self.design["components"][source[0]])
            step = "CLK" if "CLK" in master["pins"] else next(
                (p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")), None)
            net = self.net_of(source[0], step) if step else None
        return None

    def check_scan(self):
        self.pin_nets = {}
        for net, item in self.design["nets"].items():
            for component, pin in item["connections"]:
                self.pin_nets[(component, pin)] = net
        components = self.design["components"]
        flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
        # spare flops have their scan enable tied low and stay off the chains
        spares = set()
        for name in flops:
            enable = self.net_of(name, "SE")
            source = self.driver(enable) if enable else None
            if source and source[0] != "PIN" and components[source[0]]["master"].startswith("TIELO"):
                spares.add(name)
        flops -= spares
        # clock gates need their test enable on the scan enable as the flops do, so that shift clocks every
        # flop behind them; a gate whose enable is on a tie cell is a spare and is left alone
        gates = {name for name, c in components.items() if c["master"].startswith("ICG")}
        spare_gates = set()
        for name in gates:
            enable = self.net_of(name, "ENA")
            source = self.driver(enable) if enable else None
            if source and source[0] != "PIN" and components[source[0]]["master"].startswith("TIE"):
                spare_gates.add(name)
        gates -= spare_gates
        others = sorted(name for name, c in components.items()
                        if re.match(r"(DFF|DHL|DLL)", c["master"]) and not c["master"].startswith("DFFASRHQN"))
        chains = int(self.value("scan_chains"))
        by_clock = self.value("scan_chains_by_clock")
        plan = {}
        pairs = self.split(by_clock)
        for clock, members in zip(pairs[0::2], pairs[1::2]):
            for chain in self.split(members):
                plan[int(chain)] = clock
        failures = ["%s (%s) is a register without scan" % (name, components[name]["master"]) for name in others]
        if len(plan) != chains:
            failures.append("the settings give %d chains by clock, not %d" % (len(plan), chains))
        clock = {name: self.clock_of(name) for name in flops}
        first_stage = set()
        for name in flops:
            source = self.driver(self.net_of(name, "D")) if self.net_of(name, "D") else None
            if source and source[0] in flops and clock[source[0]] != clock[name]:
                first_stage.add(name)
        on_chain = {}
        lengths = []
        for chain in range(chains):
            port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
            if port_in not in self.design["pins"] or port_out not in self.design["pins"]:
                failures.append("chain %d has no ports %s and %s" % (chain, port_in, port_out))
                continue
            net = self.design["pins"][port_in]["net"]
            members = []
            end = None
            while net is not None:
                sinks = [s for s in self.loads(net) if s[0] == "PIN" and s[1].startswith("scan_out")
                         or s[0] in flops and s[1] == "SI"]
                if len(sinks) != 1:
                    failures.append("chain %d: net %s reaches %d scan inputs or outputs" % (chain, net, len(sinks)))
                    break
                component, pin = sinks[0]
                if component == "PIN":
                    end = pin
                    break
                if component in on_chain or component in members:
                    failures.append("chain %d: %s is on a chain twice" % (chain, component))
                    break
                members.append(component)
                net = self.net_of(component, "QN")
            if end is not None and end != port_out:
                failures.append("chain %d ends at %s, not %s" % (chain, end, port_out))
            domains = {clock[m] for m in members}
            if len(domains) > 1:
                failures.append("chain %d mixes the clocks %s" % (chain, " and ".join(sorted(str(d) for d in domains))))
            elif members and plan.get(chain) not in domains:
                failures.append("chain %d runs on %s, not %s" % (chain, domains.pop(), plan.get(chain)))
            if members and members[-1] in first_stage:
                failures.append("chain %d ends on %s, a synchronizer's first stage" % (chain, members[-1]))
            for member in members:
                on_chain[member] = chain
            lengths.append(len(members))
        for name in sorted(flops - set(on_chain)):
            failures.append("%s is on no chain" % name)
        extra = [p for p in self.design["pins"] if re.match(r"scan_in\[(\d+)\]", p) and int(re.sub(r"\D", "", p)) >= chains]
        if extra:
            failures.append("ports beyond %d chains: %s" % (chains, " ".join(sorted(extra))))

        enable = self.value("scan_enable_port")
        fanout = int(self.value("scan_enable_fanout"))
        enable_net = self.design["pins"].get(enable, {}).get("net")
        if enable_net is None:
            failures.append("no scan enable port %s" % enable)
        else:
            reached = {s for s in self.loads(enable_net) if s[1] == "SE"}
            missing = sum(1 for name in flops if (name, "SE") not in reached)
            if missing:
                failures.append("%d scan flops have no scan enable from %s" % (missing, enable))
            for name in sorted(gates):
                if (name, "SE") not in reached:
                    test_enable = self.net_of(name, "SE")
                    failures.append("clock gate %s has its test enable on %s, not %s"
                                    % (name, "net %s" % test_enable if test_enable else "no net", enable))
            direct = len(self.design["nets"][enable_net]["connections"]) - 1
            if direct > fanout:
                failures.append("%s drives %d pins unbuffered, more than %d" % (enable, direct, fanout))
        self.report("scan", failures, "%d chains of %s flops, %d scan flops, %d spares, %d clock gates, %d spare gates" % (
            len(lengths), "/".join(str(n) for n in lengths), len(flops), len(spares), len(gates), len(spare_gates)))

    def check_layers(self):
        failures = []
        top = self.value("signal_layers").split("-")[-1]
        top_number = int(re.sub(r"\D", "", top))
        for name in ("route_signal_layers", "route_clock_layers"):
            layer = self.value(name).split("-")[-1]
            if int(re.sub(r"\D", "", layer)) > top_number:
                failures.append("%s reaches %s, above %s" % (name, layer, top))
        if top_number > 7:
            failures.append("signal layers reach %s, above M7" % top)
        for name, net in self.design["nets"].items():
            high = sorted(l for l in net["layers"] if int(re.sub(r"\D", "", l) or 0) > 7)
            if high:
                failures.append("signal net %s is routed on %s" % (name, " ".join(high)))
        supply = set()
        for name, net in self.design["special"].items():
            high = {l for l in net["layers"] if l in ("M8", "M9")}
            if high and net["use"] not in ("POWER", "GROUND"):
                failures.append("special net %s (%s) uses %s" % (name, net["use"], " ".join(sorted(high))))
            if net["use"] in ("POWER", "GROUND"):
                supply |= high
                if not {"M8", "M9"} <= net["layers"]:
                    failures.append("supply %s has no straps on M8 and M9" % name)
        self.report("layers", failures, "signal layers up to %s, supply straps on %s" % (
            top, " ".join(sorted(supply)) or "neither M8 nor M9"))

    def run(self):
        checks = [self.check_outline, self.check_utilization, self.check_macros, self.check_pins]
        if self.args.pin_order:
            checks.append(self.check_pin_order)
        for check in checks + [self.check_scan, self.check_layers]:
            try:
                check()
            except CheckError as error:
                self.report(check.__name__[6:].replace("_", " "), [str(error)], "could not be checked")
        failed = [name for name, ok in self.results if not ok]
        print("FLOORPLAN %s" % ("FAIL: " + ", ".join(failed) if failed else "PASS"))
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file", metavar="DEF", help="placed (or later) DEF of the block")
    parser.add_argument("--netlist", required=True,
                        help="synthesized netlist the layout starts from; the one that set the outline unless --outline-netlist")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files; default the platform's")
    parser.add_argument("--pending", default="signoff/pending", help="pending list whose rows may hold a miss open")
    parser.add_argument("--no-larger-than", metavar="NETLIST", help="netlist whose standard-cell area the netlist may not exceed")
    parser.add_argument("--outline-netlist", metavar="NETLIST",
                        help="netlist that fixed the outline, held to the starting utilization in place of --netlist, "
                             "whose own figure is then only reported")
    parser.add_argument("--pin-order", metavar="DEF",
                        help="reference layout whose pins this layout keeps on the same edges in the same order")
    parser.add_argument("--pin-order-absent", metavar="PATTERN", action="append", default=[],
                        help="ports of the reference that this layout may lack, as a pattern; repeatable")
    args = parser.parse_args()
    if args.pin_order_absent and not args.pin_order:
        parser.error("--pin-order-absent needs --pin-order")
    try:
        return Checker(args).run()
    except (CheckError, OSError) as error:
        print("FLOORPLAN FAIL: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
