#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

# routing layers of the kit's GDS, with the colour each is drawn in
METALS = [("M2", 20, 0x4c72b0), ("M3", 30, 0x55a868), ("M4", 40, 0xc44e52), ("M5", 50, 0x8172b2),
          ("M6", 60, 0xccb974), ("M7", 70, 0x64b5cd), ("M8", 80, 0x999999), ("M9", 90, 0x555555)]


def main():
    parser = argparse.ArgumentParser(description="Draws the routing layers of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    parser.add_argument("--size", type=int, default=1000, help="width and height in pixels")
    parser.add_argument("--layers", nargs="*", default=["M2", "M3", "M4", "M5", "M6", "M7"],
                        help="layers to draw, such as M2 M3 M9")
    args = parser.parse_args()

    unknown = set(args.layers) - {name for name, _, _ in METALS}
    if unknown:
        parser.error(f"unknown layers: {' '.join(sorted(unknown))}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    view.clear_layers()
    for name, number, colour in METALS:
        if name in args.layers:
            props = lay.LayerProperties()
            props.source = f"{number}/0@1"
            props.fill_color = colour
            props.frame_color = colour
            # the power layers in outline, so that the signal wiring shows under them
            props.dither_pattern = 1 if number >= 80 else 2
            props.transparent = True
            view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.output, args.size, args.size)
    print(f"gds picture: {args.output}")


if __name__ == "__main__":
    main()
