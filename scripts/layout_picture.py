#!/usr/bin/env python3
import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

# layer, frame and fill colours, in drawing order
DIE, CELLS, MACROS, PINS = 100, 101, 102, 103
STYLE = [(DIE, 0x000000, 0xffffff), (CELLS, 0x7a8fb8, 0x7a8fb8), (MACROS, 0x2e7d32, 0xa5d6a7), (PINS, 0xc62828, 0xc62828)]


def main():
    parser = argparse.ArgumentParser(description="Draws a placed DEF: outline, macros, cells and pin groups.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--size", type=int, default=800, help="width and height in pixels")
    args = parser.parse_args()

    value, split = read_settings(args.settings)
    lef_dir = os.path.join(value("platform_dir"), "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in split(value("vt_flavours"))] + \
        [os.path.join(lef_dir, "%s.lef" % master) for master in split(value("macro_masters"))]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)

    # flat boxes on layers of their own, with the pins widened to show the groups along the edges
    top = layout.top_cell()
    layers = {number: layout.layer(number, 0) for number in (DIE, CELLS, MACROS, PINS)}
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            for shape in top.shapes(index).each():
                top.shapes(layers[DIE]).insert(shape)
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("TAPCELL"):
            continue
        top.shapes(layers[MACROS if name.startswith("fakeram") else CELLS]).insert(inst.bbox())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.endswith(".PIN") and info.name[:-4] in ("M4", "M5"):
            for shape in top.shapes(index).each():
                top.shapes(layers[PINS]).insert(shape.bbox().enlarged(400, 400))
    for index in list(layout.layer_indexes()):
        if index not in layers.values():
            layout.clear_layer(index)

    with tempfile.TemporaryDirectory() as folder:
        flat = os.path.join(folder, "layout.oas")
        layout.write(flat)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.load_layout(flat, False)
        view.clear_layers()
        for number, frame, fill in STYLE:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % number
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = 1 if number == DIE else 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_fit()
        view.save_image(args.output, args.size, args.size)
    return 0


if __name__ == "__main__":
    sys.exit(main())
