#!/usr/bin/env python3
# ============================================================================
# fill_shapes.py
# Metal, Activ and GatPoly fill shapes of a routed layout
# ============================================================================
"""Draw the fill of a layout from its GDS, as the fill stage's settings give it.

Metal shapes are written for the database, one rectangle a line in database
units. Activ and GatPoly shapes are written for the GDS's top cell alone.
"""

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

GRID = 5            # manufacturing grid, in database units of 1 nm
FILLER = 22         # the kit's filler datatype
PR_BOUNDARY = (189, 4)
WINDOW = 100000     # fill window, 100 um


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path, top, threads):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise Failure("no top cell %s in %s" % (top, path))
        self.dbu = self.layout.dbu
        if abs(self.dbu - 0.001) > 1e-12:
            raise Failure("database unit %g um, not 0.001" % self.dbu)
        self.threads = threads
        self.die = self.top.bbox()

    def um(self, value):
        return int(round(value / self.dbu))

    def area(self, region):
        return region.area() * self.dbu * self.dbu

    def shapes(self, number, datatypes=None, skip=()):
        """Every shape of a layer number, flat, on the given datatypes or all but skip."""
        region = db.Region()
        region.threads = self.threads
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer != number or info.datatype in skip:
                continue
            if datatypes is not None and info.datatype not in datatypes:
                continue
            region.insert(self.top.begin_shapes_rec(index))
        region.merge()
        return region

    def outlines(self):
        """Standard cell outlines, by kind, and macro boxes of the top cell's instances."""
        boundary = self.layout.find_layer(*PR_BOUNDARY)
        cells, spacers, macros = db.Region(), db.Region(), db.Region()
        for inst in self.top.each_inst():
            name = inst.cell.name
            if name.startswith("RM_IHPSG13"):
                macros.insert(inst.bbox())
                continue
            if not name.startswith("sg13g2_"):
                continue
            box = inst.cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
            if box.empty():
                raise Failure("cell %s has no outline on %d/%d" % (name, *PR_BOUNDARY))
            box = box.transformed(inst.trans)
            (spacers if name.startswith("sg13g2_fill_") else cells).insert(box)
        for region in (cells, spacers, macros):
            region.merge()
        return cells, spacers, macros


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
def snap_down(value):
    return value // GRID * GRID


def cuts(start, stop, space, least, largest):
    """Pieces of start..stop of least to largest length, space apart, on the grid."""
    length = stop - start
    if length < least:
        return []
    count = -(-(length + space) // (largest + space))
    piece = snap_down((length - (count - 1) * space) // count)
    if piece < least:
        count -= 1
        if count == 0:
            return []
        piece = largest
    return [(start + i * (piece + space), start + i * (piece + space) + piece) for i in range(count)]


def sizes(least, largest):
    """Tile sizes of the passes: every pair of widths from largest to least, largest area first."""
    widths = []
    for share in (100, 80, 60, 50, 40, 30, 24, 20):
        width = snap_down(largest * share // 100)
        if width >= least and width not in widths:
            widths.append(width)
    if least not in widths:
        widths.append(least)
    pairs = [(width, height) for width in widths for height in widths]
    return sorted(pairs, key=lambda size: (-size[0] * size[1], -min(size), size))


def passes(candidate, space, least, largest):
    """Fill of a candidate region in passes of shrinking tiles.

    Each tile stands in a footprint space/2 larger on every side, and the
    footprints of every pass lie in the candidate grown by space/2, so tiles
    keep space from each other and stay inside the candidate. Each polygon
    takes its own grid origin.
    """
    scratch = db.Layout()
    scratch.dbu = 0.001
    top = scratch.create_cell("FILL")
    layer = scratch.layer(1, 0)
    half = space // 2
    tiles = []
    for width, height in sizes(least, largest):
        tile = scratch.create_cell("TILE_%d_%d" % (width, height))
        tile.shapes(layer).insert(db.Box(half, half, half + width, half + height))
        tiles.append((tile.cell_index(), db.Box(0, 0, width + 2 * half, height + 2 * half)))

    # The region goes in windows, since a polygon with many holes fills slowly
    grown = candidate.sized(half, half, 2)
    frame = grown.bbox()
    for left in range(frame.left, frame.right, WINDOW):
        for bottom in range(frame.bottom, frame.top, WINDOW):
            region = grown & db.Region(db.Box(left, bottom, left + WINDOW, bottom + WINDOW))
            for index, footprint in tiles:
                if region.is_empty():
                    break
                remaining = db.Region()
                top.fill_region(region, index, footprint, db.Vector(footprint.width(), 0),
                                db.Vector(0, footprint.height()), None, remaining, db.Vector(0, 0),
                                remaining, db.Box())
                region = remaining
    shapes = db.Region()
    shapes.insert(top.begin_shapes_rec(layer))
    return shapes


def clear(shapes, region, blocked):
    """Shapes that reach outside the region, or into a blocked zone by a notch, are dropped."""
    outside = (db.Region(region.bbox().enlarged(10, 10)) - region).sized(-1)
    return shapes.not_interacting(outside).not_interacting(blocked)


def thin(shapes, keep_area):
    """Every k-th shape in x, y order is dropped, evenly, to leave about keep_area."""
    boxes = sorted((polygon.bbox() for polygon in shapes.each()), key=lambda box: (box.left, box.bottom))
    total = sum(box.area() for box in boxes)
    if total <= keep_area:
        return shapes
    share = keep_area / total
    kept, owed = [], 0.0
    for box in boxes:
        owed += share * box.area()
        if owed >= box.area() / 2:
            kept.append(box)
            owed -= box.area()
    return db.Region(kept)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="npd")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--keepout", required=True, help="X1,Y1,X2,Y2 in um")
    parser.add_argument("--metal", required=True, help="metal fill for the database")
    parser.add_argument("--device", required=True, help="Activ and GatPoly fill for the GDS")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    settings = read_settings(args.settings)
    try:
        layout = Layout(args.gds, args.top, args.threads)
        um = layout.um
        die = db.Region(layout.die)
        outline_area = layout.area(die)
        keepout = db.Region(db.DBox(*[float(v) for v in args.keepout.split(",")]).to_itype(layout.dbu))
        edge = um(float(settings["fill_edge_margin"]))
        allowed = die.sized(-edge) - keepout.sized(edge)
        cells, spacers, macros = layout.outlines()
        print("fill_shapes: outline %.0f um2, %d cell outlines, %d macros, margin %.2f um"
              % (outline_area, cells.count() + spacers.count(), macros.count(), edge / 1000))

        # Metal layers
        metal_rows = settings["fill_metal"].split("\n")
        metal = []
        for line in metal_rows:
            words = line.split()
            if not words:
                continue
            name, number, direction, to_metal, space, least, largest, over_macros, target = words
            started = time.time()
            drawn = layout.shapes(int(number), skip=(FILLER,))
            counted = layout.shapes(int(number), datatypes=(0,))
            region = allowed if over_macros == "yes" else allowed - macros
            if name == "Metal1":
                region = region - cells
            candidate = region - drawn.sized(um(float(to_metal)))
            shapes = passes(candidate, um(float(space)), um(float(least)), um(float(largest)))
            whole = shapes.count()
            shapes = clear(shapes, region, drawn.sized(um(float(to_metal)) - 1))
            dropped = whole - shapes.count()
            before = layout.area(counted) / outline_area
            full = layout.area(shapes) / outline_area
            wanted = max(0.0, float(target) / 100 - before) * outline_area / (layout.dbu ** 2)
            shapes = thin(shapes, wanted)
            after = layout.area(shapes) / outline_area
            print("fill_shapes: %-9s drawn %6.2f%%, fill %6.2f%% of %6.2f%% possible, total %6.2f%% "
                  "(target %s%%), %d shapes, %d dropped at the edge, %.0f s"
                  % (name, 100 * before, 100 * after, 100 * full, 100 * (before + after), target,
                     shapes.count(), dropped, time.time() - started))
            for polygon in sorted(shapes.each(), key=lambda p: (p.bbox().left, p.bbox().bottom)):
                box = polygon.bbox()
                metal.append("%s %d %d %d %d" % (name, box.left, box.bottom, box.right, box.top))

        # Activ, then GatPoly beside it
        device = []
        free = allowed - cells - spacers - macros
        activ = layout.shapes(1, datatypes=(0,))
        poly = layout.shapes(5, datatypes=(0,))
        contact = layout.shapes(6, datatypes=(0,))
        nwell = layout.shapes(31, datatypes=(0,))
        implant = layout.shapes(14, datatypes=(0,)) + layout.shapes(7, datatypes=(0,))
        values = dict(zip(("to_activ", "to_poly", "to_nwell", "space", "least", "largest", "target"),
                          [float(v) for v in settings["fill_activ"].split()]))
        candidate = free - activ.sized(um(values["to_activ"])) - (poly + contact).sized(um(values["to_poly"])) \
            - nwell.sized(um(values["to_nwell"]))
        activ_fill = passes(candidate, um(values["space"]), um(values["least"]), um(values["largest"]))
        activ_fill = clear(activ_fill, free, activ.sized(um(values["to_activ"]) - 1)
                           + (poly + contact).sized(um(values["to_poly"]) - 1)
                           + nwell.sized(um(values["to_nwell"]) - 1))
        before = layout.area(activ) / outline_area
        print("fill_shapes: Activ     drawn %6.2f%%, fill %6.2f%%, total %6.2f%% (target %g%%), %d shapes"
              % (100 * before, 100 * layout.area(activ_fill) / outline_area,
                 100 * (before + layout.area(activ_fill) / outline_area), values["target"], activ_fill.count()))
        values = dict(zip(("to_layers", "to_nwell", "space", "least", "largest"),
                          [float(v) for v in settings["fill_poly"].split()]))
        candidate = free - (activ + activ_fill + poly + contact + implant).sized(um(values["to_layers"])) \
            - nwell.sized(um(values["to_nwell"]))
        poly_fill = passes(candidate, um(values["space"]), um(values["least"]), um(values["largest"]))
        poly_fill = clear(poly_fill, free, (activ + activ_fill + poly + contact + implant).sized(
            um(values["to_layers"]) - 1) + nwell.sized(um(values["to_nwell"]) - 1))
        before = layout.area(poly) / outline_area
        print("fill_shapes: GatPoly   drawn %6.2f%%, fill %6.2f%%, total %6.2f%%, %d shapes"
              % (100 * before, 100 * layout.area(poly_fill) / outline_area,
                 100 * (before + layout.area(poly_fill) / outline_area), poly_fill.count()))
        for name, number, shapes in (("Activ", 1, activ_fill), ("GatPoly", 5, poly_fill)):
            for polygon in sorted(shapes.each(), key=lambda p: (p.bbox().left, p.bbox().bottom)):
                box = polygon.bbox()
                device.append("%s %d %d %d %d %d %d" % (name, number, FILLER, box.left, box.bottom,
                                                         box.right, box.top))
    except (Failure, KeyError, ValueError) as error:
        print("fill_shapes: FAIL %s" % error)
        return 1

    for path, lines, kind in ((args.metal, metal, "layer x1 y1 x2 y2"),
                              (args.device, device, "layer number datatype x1 y1 x2 y2")):
        with open(path, "w") as target:
            target.write("# Written by scripts/fill_shapes.py from %s; %s in nm\n" % (args.gds, kind))
            target.write("\n".join(lines) + "\n")
    print("fill_shapes: %d metal and %d Activ and GatPoly shapes in %.0f s"
          % (len(metal), len(device), time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
