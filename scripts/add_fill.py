#!/usr/bin/env python3
# ============================================================================
# add_fill.py
# Activ and GatPoly fill into a GDS's top cell
# ============================================================================
"""Add the fill shapes that the fill stage drew for the GDS alone to its top cell."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fill", help="shapes file: name, layer, datatype and corners in nm")
    parser.add_argument("gds", help="GDS, rewritten in place")
    parser.add_argument("--top", default="npd")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print("add_fill: FAIL no top cell %s in %s" % (args.top, args.gds))
        return 1
    if abs(layout.dbu - 0.001) > 1e-12:
        print("add_fill: FAIL database unit %g um, not 0.001" % layout.dbu)
        return 1

    counts = {}
    for number, line in enumerate(open(args.fill), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7:
            print("add_fill: FAIL %s line %d: %s" % (args.fill, number, line.strip()))
            return 1
        name, layer, datatype = words[0], int(words[1]), int(words[2])
        x1, y1, x2, y2 = (int(word) for word in words[3:])
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(x1, y1, x2, y2))
        counts[name] = counts.get(name, 0) + 1

    # No timestamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.gds, options)
    print("add_fill: %s" % ", ".join("%d %s shapes" % (count, name) for name, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
