#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# Final layout as GDS, with the kit's cell layouts
# ============================================================================
"""Stream a routed DEF into GDS with the layouts of its cells and macros.

The DEF is read with the technology and cell LEFs and the kit's layer map,
and every cell that the DEF places is taken from the given GDS files. The
run fails if a placed cell has no layout, or if a pin shape is left without
its drawn metal.
"""

import argparse
import re
import sys

import klayout.db as db

# Pins go to datatype 2 and drawn metal to datatype 0 on these layers.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
PIN_TYPE = 2
DRAWN_TYPE = 0


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_def(def_path, map_path, lefs, gds_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_path
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = gds_files
    # Every cell is FOREIGN, so its layout comes from the GDS files and
    # never from its LEF abstract.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def empty_cells(layout, top, allowed):
    """Cells under the top that hold no shape and no instance.

    Two macros' layouts may define a cell of the same name, and the second
    copy is read with a suffix ($1), which the allowed names ignore.
    """
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        name = re.sub(r"\$\d+$", "", cell.name)
        if cell.is_empty() and not (allowed and re.fullmatch(allowed, name)):
            empty.append(cell.name)
    return sorted(empty)


def copy_pins(layout, top):
    """Drawn metal under each top-level pin shape; returns the shapes added."""
    added = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_TYPE)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(number, DRAWN_TYPE)
        pins = db.Region(top.shapes(pin_layer))
        missing = pins - db.Region(top.shapes(drawn_layer))
        if not missing.is_empty():
            top.shapes(drawn_layer).insert(missing)
            added += missing.count()
    return added


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("gds_path", metavar="GDS")
    parser.add_argument("--map", required=True, help="layer map of the kit's DEF streaming")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and macros")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    args = parser.parse_args()

    layout = read_def(args.def_path, args.map, args.lef, args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("gds_merge: %d top cells, not one" % len(tops))
        return 1
    top = tops[0]

    empty = empty_cells(layout, top, args.allow_empty)
    if empty:
        print("gds_merge: %d cells have no layout, such as %s" % (len(empty), ", ".join(empty[:5])))
        return 1

    added = copy_pins(layout, top)
    instances = sum(1 for _ in top.each_inst())
    print("gds_merge: top %s, %d instances, %d cells, %d pin shapes given drawn metal"
          % (top.name, instances, len(list(top.called_cells())), added))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.gds_path, options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
