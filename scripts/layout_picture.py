#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_settings  # noqa: E402
from layout_units import OTHER, UNITS, UnitError, label_cells, read_def  # noqa: E402

# layers: outline, pins and legend text, then one a unit
DIE, PINS, TEXT, MARK, FIRST_UNIT = 100, 101, 102, 103, 110
MARK_HALF = 1.2
FILL = re.compile(r"^(FILLER|DECAP)")
LEGEND_ROW = 9.0
LEGEND_BOX = 6.0
LEGEND_WIDTH = 95.0


def main():
    parser = argparse.ArgumentParser(description="Draws a placed DEF with its units in colours of their own.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--size", type=int, default=800, help="height in pixels")
    parser.add_argument("--no-legend", action="store_true")
    parser.add_argument("--mark", help="ECO instance table: its added and changed instances are marked in black")
    args = parser.parse_args()

    try:
        cells, nets, outline = read_def(args.def_file, with_nets=True)
        sizes = cell_sizes(args.settings)
        marked = marked_instances(args.mark, cells) if args.mark else []
    except (UnitError, CheckError, OSError) as error:
        print("layout picture: %s" % error, file=sys.stderr)
        return 1
    labels = label_cells(cells, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rce")
    style = [(DIE, 0x000000, 0xffffff, "outline"), (PINS, 0xb71c1c, 0xb71c1c, "pins")]
    unit_layers = {}
    for index, (unit, _, colour) in enumerate(UNITS + [(OTHER[0], None, OTHER[1])]):
        unit_layers[unit] = layout.layer(FIRST_UNIT + index, 0)
        style.append((FIRST_UNIT + index, colour, colour, unit))
    die_layer = layout.layer(DIE, 0)
    pin_layer = layout.layer(PINS, 0)
    text_layer = layout.layer(TEXT, 0)

    top.shapes(die_layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    for name, cell in cells.items():
        # fill and decap cells of a routed DEF are left out, so that a routed picture reads like a placed one
        if cell["master"] not in sizes or FILL.match(cell["master"]):
            continue
        width, height = sizes[cell["master"]]
        if cell["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        unit = labels.get(name, OTHER[0])
        box = db.DBox(cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
        top.shapes(unit_layers[unit]).insert(box)
    for x, y in pin_points(args.def_file):
        top.shapes(pin_layer).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
    if args.mark:
        style.append((MARK, 0x000000, 0x000000, "ECO"))
        mark_layer = layout.layer(MARK, 0)
        for x, y in marked:
            top.shapes(mark_layer).insert(db.DBox(x - MARK_HALF, y - MARK_HALF, x + MARK_HALF, y + MARK_HALF))

    # legend to the right of the die, one row a unit in drawing order
    right = max(x for x, _ in outline) + 12.0
    row_top = max(y for _, y in outline) - LEGEND_BOX
    if not args.no_legend:
        rows = [(unit, unit_layers[unit]) for unit, _, _ in UNITS + [(OTHER[0], None, OTHER[1])]]
        if args.mark:
            rows.append(("ECO cells (%d)" % len(marked), mark_layer))
        for index, (unit, layer) in enumerate(rows):
            y = row_top - index * LEGEND_ROW
            top.shapes(layer).insert(db.DBox(right, y, right + LEGEND_BOX, y + LEGEND_BOX))
            top.shapes(text_layer).insert(db.DText(unit, db.DTrans(db.DVector(right + LEGEND_BOX + 3.0, y))))

    with tempfile.TemporaryDirectory() as folder:
        flat = os.path.join(folder, "units.oas")
        layout.write(flat)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.set_config("default-text-size", "6")
        view.set_config("text-font", "0")
        view.load_layout(flat, False)
        view.clear_layers()
        for number, frame, fill, _ in style:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % number
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = 1 if number == DIE else 0
            view.insert_layer(view.end_layers(), node)
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % TEXT
        node.frame_color = 0x000000
        view.insert_layer(view.end_layers(), node)
        view.max_hier()
        # the legend's texts count in no bounding box, so the view is framed by hand
        low_x = min(x for x, _ in outline)
        low_y = min(y for _, y in outline)
        high_y = max(y for _, y in outline)
        high_x = right - 12.0 if args.no_legend else right + LEGEND_WIDTH
        box = db.DBox(low_x - 4.0, low_y - 4.0, high_x + 4.0, high_y + 4.0)
        view.zoom_box(box)
        width = int(args.size * box.width() / box.height())
        view.save_image(args.output, width, args.size)
    return 0


def cell_sizes(settings):
    value, split = read_settings(settings)
    lef_dir = os.path.join(value("platform_dir"), "lef")
    paths = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in split(value("vt_flavours"))] + \
        [os.path.join(lef_dir, "%s.lef" % master) for master in split(value("macro_masters"))]
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise UnitError("no cell sizes in the kit's LEF views")
    return sizes


def marked_instances(table, cells):
    """Centres of the table's added and changed instances, each of which must be in the DEF."""
    points = []
    with open(table) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("instance\tcell\torigin"):
        raise UnitError("%s has no ECO instance table header" % table)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise UnitError("%s: unread line %r" % (table, line))
        if "removed" in fields[5]:
            continue
        if fields[0] not in cells:
            raise UnitError("%s: instance %s is not in the DEF" % (table, fields[0]))
        points.append((cells[fields[0]]["x"], cells[fields[0]]["y"]))
    return points


def pin_points(def_file):
    with open(def_file) as handle:
        text = handle.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = re.search(r"^PINS\s+\d+\s*;", text, re.M)
    if start is None:
        return []
    body = text[start.end():text.index("END PINS", start.end())]
    return [(int(x) / dbu, int(y) / dbu)
            for x, y in re.findall(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]


if __name__ == "__main__":
    sys.exit(main())
