#!/usr/bin/env python3
# ============================================================================
# fill_picture.py
# Picture of a filled GDS on chosen layers
# ============================================================================
"""Draw a GDS's drawn shapes and fill on the given layers, fill in its own colour."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"drawn": 0x3060c0, "fill": 0xe0a020, "outline": 0xffffff}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layer", type=int, action="append", required=True, help="GDS layer number")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", help="X1,Y1,X2,Y2 in um (default: the whole layout)")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.max_hier()
    layout = view.cellview(0).layout()
    view.clear_layers()
    for number in args.layer:
        for datatype, kind in ((0, "drawn"), (22, "fill")):
            if layout.find_layer(number, datatype) is None:
                continue
            node = lay.LayerPropertiesNode()
            node.source = "%d/%d@1" % (number, datatype)
            node.fill_color = COLOURS[kind]
            node.frame_color = COLOURS[kind]
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "189/0@1"
    node.frame_color = COLOURS["outline"]
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    if args.window:
        box = db.DBox(*[float(value) for value in args.window.split(",")])
    else:
        box = view.cellview(0).cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print("fill_picture: %s, layers %s, %d x %d" % (args.png, ", ".join(str(n) for n in args.layer),
                                                      args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
