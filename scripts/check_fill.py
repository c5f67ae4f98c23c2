#!/usr/bin/env python3
# ============================================================================
# check_fill.py
# Fill of the final GDS and DEF against its rules
# ============================================================================
"""Hold the fill of the final GDS and DEF to the block's fill rules.

Exit status 0 when every rule holds, 1 with the offending shapes otherwise.
With --fault-test, copies of the GDS with one planted fault each must fail
the rule that the fault breaks, and the GDS itself must pass.
"""

import argparse
import math
import os
import re
import sys
import time

import klayout.db as db

FILL_TYPE = 22
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
               "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DEVICE_LAYERS = ("Activ", "GatPoly")
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
TOP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}
OUTLINE = (189, 4)
MACRO_PREFIX = "RM_IHPSG13"
SHOWN = 3
SEARCH_UM = (10.0, 50.0, 200.0, 1000.0, 5000.0)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class DefLayout:
    """Die, placed components and fill of a DEF, in microns."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure("no DEF %s" % path)
        self.text = open(path).read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not units:
            raise Failure("%s gives no distance units" % path)
        self.scale = float(units.group(1))
        die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", self.text, re.M)
        points = [int(v) / self.scale for v in re.findall(r"-?\d+", die.group(1))] if die else []
        if len(points) != 4:
            raise Failure("%s has no rectangular die area" % path)
        self.die = tuple(points)
        self.components = self.read_components()
        self.fills, self.unread = self.read_fills()

    def section(self, name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\b" % (name, name), self.text, re.M | re.S)
        if found is None and re.search(r"^%s\s" % name, self.text, re.M):
            raise Failure("the DEF's %s section has no end" % name)
        return found.group(1) if found else ""

    def read_components(self):
        found = []
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", self.section("COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                found.append((name, master, int(place.group(1)) / self.scale,
                              int(place.group(2)) / self.scale, place.group(3)))
        return found

    def read_fills(self):
        """Fill polygons by layer as point lists, and the statements not read."""
        fills = {}
        unread = []
        statement = re.compile(r"^\s*-\s+(LAYER|VIA)\s+(\S+)(.*?);", re.M | re.S)
        section = self.section("FILLS")
        rest = statement.sub("", section).strip()
        if rest:
            unread.append(" ".join(rest.split())[:80])
        for match in statement.finditer(section):
            kind, layer, body = match.groups()
            body = re.sub(r"\+\s*(?:MASK\s+\d+|OPC)", " ", body)
            shapes = []
            for shape, points in re.findall(r"(RECT|POLYGON)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", body):
                values = [int(v) / self.scale for v in re.findall(r"-?\d+", points)]
                pairs = list(zip(values[0::2], values[1::2]))
                if shape == "RECT" and len(pairs) == 2:
                    (x1, y1), (x2, y2) = pairs
                    pairs = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                elif shape == "RECT" or len(pairs) < 3:
                    shapes = []
                    break
                shapes.append(pairs)

            # Fill vias are not expected, and their shapes are not known here
            residue = re.sub(r"RECT|POLYGON|\(\s*-?\d+\s+-?\d+\s*\)|\s", "", body)
            if kind == "LAYER" and shapes and not residue:
                fills.setdefault(layer, []).extend(shapes)
            else:
                unread.append(" ".join(match.group(0).split())[:80])
        return fills, unread


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
class GdsLayout:
    def __init__(self, path, top, threads):
        if not os.path.isfile(path):
            raise Failure("no GDS %s" % path)
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top) if self.layout.has_cell(top) else None
        if self.top is None:
            raise Failure("%s has no cell %s" % (path, top))
        self.dbu = self.layout.dbu
        self.store = db.DeepShapeStore()
        self.store.threads = threads
        self.indexes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index

    def to_dbu(self, box):
        return db.Box(*(int(round(value / self.dbu)) for value in box))

    def to_um(self, box):
        return tuple(value * self.dbu for value in (box.left, box.bottom, box.right, box.top))

    def region(self, number, fill):
        """Fill or drawn shapes of a layer number in the top and every cell below it."""
        layers = [index for (layer, datatype), index in self.indexes.items()
                  if layer == number and (datatype == FILL_TYPE) == fill]
        if not layers:
            return db.Region()
        region = db.Region(db.RecursiveShapeIterator(self.layout, self.top, layers), self.store)
        region.merged_semantics = False
        return region

    def outline(self, name):
        """The cell's prBoundary, or None where the cell has none."""
        if not self.layout.has_cell(name):
            return None
        index = self.indexes.get(OUTLINE)
        box = self.layout.cell(name).bbox_per_layer(index) if index is not None else db.Box()
        return None if box.empty() else box

    def placed_outlines(self):
        """Outlines of the cells placed in the top, and how many instances have one."""
        index = self.indexes.get(OUTLINE)
        if index is None:
            return db.Region(), 0
        shapes = self.top.begin_shapes_rec(index)
        shapes.min_depth = 1
        shapes.max_depth = 1
        with_outline = {cell.cell_index() for cell in self.layout.each_cell()
                        if not cell.bbox_per_layer(index).empty()}
        count = sum(1 for instance in self.top.each_inst() if instance.cell_index in with_outline)
        return db.Region(shapes), count

    def macro_boxes(self):
        found = []
        for instance in self.top.each_inst():
            name = re.sub(r"\$\d+$", "", instance.cell.name)
            if name.startswith(MACRO_PREFIX):
                box = self.outline(instance.cell.name) or instance.cell.bbox()
                found.append(self.to_um(box.transformed(instance.cplx_trans)))
        return sorted(found)


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def boxes_of(region, gds, limit=SHOWN):
    shown = []
    for polygon in region.each():
        shown.append("(%.3f %.3f) (%.3f %.3f)" % gds.to_um(polygon.bbox()))
        if len(shown) == limit:
            break
    return shown


def box_distance(box, other):
    """Distance between two boxes in dbu, 0 where they touch or overlap."""
    dx = max(0, other.left - box.right, box.left - other.right)
    dy = max(0, other.bottom - box.top, box.bottom - other.top)
    return math.hypot(dx, dy)


def nearest_to(region, target, gds):
    """Smallest distance in microns from a shape of the region to the target box."""
    for reach in SEARCH_UM:
        grown = db.Region(target.enlarged(int(reach / gds.dbu)))
        near = region.interacting(grown)
        if near.is_empty():
            continue
        best = min(box_distance(polygon.bbox(), target) for polygon in near.each()) * gds.dbu
        if best <= reach:
            return best
    return None


class Checker:
    def __init__(self, gds, layout, keepout, edge):
        self.gds = gds
        self.layout = layout
        self.edge = edge
        self.die = gds.to_dbu(layout.die)
        self.keep = gds.to_dbu(keepout)
        self.macros = db.Region()
        self.cells = db.Region()
        self.failed = []

    def result(self, rule, faults, message, boxes=()):
        if faults:
            self.failed.append(rule)
            print("FAIL  %s: %s" % (rule, message))
            for line in boxes:
                print("        %s" % line)
        else:
            print("PASS  %s: %s" % (rule, message))

    def run(self):
        started = time.time()
        fills = {name: self.gds.region(number, True) for name, number in FILL_LAYERS.items()}
        self.table(fills)
        self.check_inputs()
        self.check_keepout()
        self.check_top_metal()
        self.check_layers(fills)
        self.check_margins(fills)
        self.check_macros(fills)
        self.check_cells(fills)
        self.check_floating(fills)
        self.check_def(fills)
        self.distances(fills)
        print("      run time %.0f s" % (time.time() - started))
        if self.failed:
            print("check_fill: FAIL, %s: %s" % (counted(len(self.failed), "rule"), ", ".join(self.failed)))
        else:
            print("check_fill: PASS")
        return self.failed

    def table(self, fills):
        print("      %-10s %10s %12s" % ("layer", "shapes", "area um2"))
        for name, region in fills.items():
            print("      %-10s %10d %12.1f" % (name, region.count(), region.area() * self.gds.dbu ** 2))

    # Inputs
    def check_inputs(self):
        gds = self.gds
        faults = []
        index = gds.indexes.get(OUTLINE)
        own = gds.top.bbox_per_layer(index) if index is not None else db.Box()
        if not own.empty() and own != self.die:
            faults.append("the GDS outline (%.3f %.3f) (%.3f %.3f) is not the DEF's die" % gds.to_um(own))

        # Every placed component, by its master's outline in the GDS
        sizes = {}
        missing = set()
        boxes = []
        macros = []
        for name, master, x, y, orient in self.layout.components:
            if master not in sizes:
                outline = gds.outline(master)
                sizes[master] = outline
                if outline is None:
                    missing.add(master)
            outline = sizes[master]
            if outline is None:
                continue
            width, height = outline.width() * gds.dbu, outline.height() * gds.dbu
            box = placed_box(x, y, orient, width, height)
            boxes.append(gds.to_dbu(box))
            if master.startswith(MACRO_PREFIX):
                macros.append(box)
        if missing:
            faults.append("%d masters have no outline in the GDS, such as %s" % (len(missing), sorted(missing)[0]))
        placed, count = gds.placed_outlines()
        if count != len(self.layout.components):
            faults.append("the GDS places %s with an outline, the DEF %s"
                          % (counted(count, "cell"), counted(len(self.layout.components), "component")))
        in_gds = gds.macro_boxes()
        rounded = lambda found: sorted(tuple(round(value, 3) for value in box) for box in found)
        if rounded(in_gds) != rounded(macros):
            faults.append("the GDS places %s, the DEF %d, or at other places" % (counted(len(in_gds), "macro"), len(macros)))
        self.macros = db.Region([gds.to_dbu(box) for box in macros])
        self.cells = placed + db.Region(boxes)
        self.result("inputs", faults, "; ".join(faults) if faults else
                    "GDS and DEF agree on the die, %s and %s"
                    % (counted(len(self.layout.components), "component"), counted(len(macros), "macro")))

    # Keep-out
    def check_keepout(self):
        gds = self.gds
        keep = db.Region(self.keep)
        found = []
        shapes = 0
        for (layer, datatype), index in sorted(gds.indexes.items()):
            iterator = gds.top.begin_shapes_rec_overlapping(index, self.keep)
            # The top's own prBoundary is the die, which holds the keep-out
            if (layer, datatype) == OUTLINE:
                iterator.min_depth = 1
            inside = db.Region(iterator).overlapping(keep)
            labels = db.Texts(gds.top.begin_shapes_rec_overlapping(index, self.keep)).interacting(keep)
            count = inside.count() + labels.count()
            if count:
                shapes += count
                found.extend("%d/%d %s" % (layer, datatype, box) for box in boxes_of(inside, gds))
        self.result("keep-out", shapes, "keep-out holds %s" % counted(shapes, "shape") if shapes else
                    "no shape on any of %d layers" % len(gds.indexes), found[:SHOWN])

    # TopMetal2
    def check_top_metal(self):
        gds = self.gds
        found = []
        shapes = 0
        for name, number in TOP_LAYERS.items():
            for (layer, datatype), index in gds.indexes.items():
                if layer != number:
                    continue
                region = db.Region(gds.top.begin_shapes_rec(index))
                labels = db.Texts(gds.top.begin_shapes_rec(index))
                count = region.count() + labels.count()
                if count:
                    shapes += count
                    found.extend("%s %d/%d %s" % (name, layer, datatype, box) for box in boxes_of(region, gds))
        self.result("TopMetal2", shapes, "%s on TopMetal2 or TopVia2" % counted(shapes, "shape") if shapes else
                    "no shape on TopMetal2 or TopVia2", found[:SHOWN])

    # Filled layers
    def check_layers(self, fills):
        empty = [name for name, region in fills.items() if region.is_empty()]
        others = sorted("%d/%d" % key for key in self.gds.indexes
                        if key[1] == FILL_TYPE and key[0] not in FILL_LAYERS.values()
                        and not self.gds.region(key[0], True).is_empty())
        faults = ["%s holds no fill" % name for name in empty]
        faults += ["fill on %s, a layer outside the plan" % key for key in others]
        self.result("layers filled", faults, "; ".join(faults) if faults else
                    "%d of %d layers hold fill, no other layer" % (len(fills), len(fills)))

    # Margins to the outline and the keep-out
    def check_margins(self, fills):
        gds = self.gds
        margin = int(round(self.edge / gds.dbu))
        inner = db.Region(self.die.enlarged(-margin))
        found = []
        shapes = 0
        for name, region in fills.items():
            outside = region.not_inside(inner)
            if not outside.is_empty():
                shapes += outside.count()
                found.extend("%s %s" % (name, box) for box in boxes_of(outside, gds))
        self.result("edge margin", shapes, "%s within %.2f um of the outline"
                    % (counted(shapes, "fill shape"), self.edge), found[:SHOWN])

        # The margin is round, so shapes in its square are measured one by one.
        # A shape counts by its bounding box, which can only make the rule stricter.
        grown = db.Region(self.keep.enlarged(margin))
        found = []
        shapes = 0
        for name, region in fills.items():
            for polygon in region.interacting(grown).each():
                distance = box_distance(polygon.bbox(), self.keep) * gds.dbu
                if distance < self.edge:
                    shapes += 1
                    if len(found) < SHOWN:
                        found.append("%s (%.3f %.3f) (%.3f %.3f), %.3f um" % (
                            (name,) + gds.to_um(polygon.bbox()) + (distance,)))
        self.result("keep-out margin", shapes, "%s within %.2f um of the keep-out"
                    % (counted(shapes, "fill shape"), self.edge), found)

    # Macros
    def check_macros(self, fills):
        found = []
        shapes = 0
        for name in MACRO_LAYERS:
            over = fills[name].overlapping(self.macros)
            if not over.is_empty():
                shapes += over.count()
                found.extend("%s %s" % (name, box) for box in boxes_of(over, self.gds))
        self.result("macros", shapes, "%s on %s to %s over %s"
                    % (counted(shapes, "fill shape"), MACRO_LAYERS[0], MACRO_LAYERS[-1],
                       counted(self.macros.count(), "macro")), found[:SHOWN])

    # Cell outlines
    def check_cells(self, fills):
        found = []
        shapes = 0
        outlines = self.cells + self.macros
        outlines.merged_semantics = False
        for name in DEVICE_LAYERS:
            over = fills[name].overlapping(outlines)
            if not over.is_empty():
                shapes += over.count()
                found.extend("%s %s" % (name, box) for box in boxes_of(over, self.gds))
        self.result("cell outlines", shapes, "%s on %s over a cell or macro outline"
                    % (counted(shapes, "fill shape"), " and ".join(DEVICE_LAYERS)), found[:SHOWN])

    # Floating fill
    def check_floating(self, fills):
        found = []
        shapes = 0
        for name, region in fills.items():
            drawn = self.gds.region(FILL_LAYERS[name], False)
            touching = region.interacting(drawn)
            if not touching.is_empty():
                shapes += touching.count()
                found.extend("%s %s" % (name, box) for box in boxes_of(touching, self.gds))
        self.result("floating", shapes, "%s overlapping or touching a drawn shape of the layer"
                    % counted(shapes, "fill shape"), found[:SHOWN])

    # DEF fill against the GDS
    def check_def(self, fills):
        gds = self.gds
        faults = ["fills statement not read: %s" % line for line in self.layout.unread[:SHOWN]]
        found = []
        total = 0
        for name, polygons in sorted(self.layout.fills.items()):
            if name not in FILL_LAYERS or name in DEVICE_LAYERS:
                faults.append("the DEF has fill on %s, which is not a metal layer of the plan" % name)
        for name, region in fills.items():
            if name in DEVICE_LAYERS:
                continue
            polygons = self.layout.fills.get(name, [])
            total += len(polygons)
            written = db.Region([db.Polygon([db.Point(int(round(x / gds.dbu)), int(round(y / gds.dbu)))
                                             for x, y in points]) for points in polygons])
            streamed = region.dup()
            streamed.merged_semantics = True
            differ = streamed ^ written
            if not differ.is_empty():
                faults.append("%s fill of the GDS and the DEF differ in %s"
                              % (name, counted(differ.count(), "place")))
                found.extend("%s %s" % (name, box) for box in boxes_of(differ, gds))
        self.result("DEF fill", faults, "; ".join(faults) if faults else
                    "metal fill of the GDS equals the DEF's %d fill shapes" % total, found[:SHOWN])

    # Distances for the integration notes
    def distances(self, fills):
        gds = self.gds
        edges = []
        keeps = []
        for name, region in fills.items():
            if region.is_empty():
                continue
            box = region.bbox()
            edges.append((min(box.left - self.die.left, box.bottom - self.die.bottom,
                              self.die.right - box.right, self.die.top - box.top) * gds.dbu, name))
            nearest = nearest_to(region, self.keep, gds)
            if nearest is not None:
                keeps.append((nearest, name))
        if edges:
            print("      smallest distance from fill to the outline %.3f um (%s)" % min(edges))
        if keeps:
            print("      smallest distance from fill to the keep-out %.3f um (%s)" % min(keeps))


def check(gds_path, layout, args):
    print("CHECK %s" % gds_path)
    gds = GdsLayout(gds_path, args.top, args.threads)
    return Checker(gds, layout, args.keepout, args.edge).run()


# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------
def well_inside(box, die, keep, clear):
    return die.enlarged(-clear).contains(box.center()) and not keep.enlarged(clear).contains(box.center())


def signal_wire(gds, die, keep, micron):
    """A narrow Metal2 wire of the top cell well inside the core."""
    index = gds.indexes.get((FILL_LAYERS["Metal2"], 0))
    for shape in gds.top.shapes(index).each() if index is not None else []:
        box = shape.bbox()
        if min(box.width(), box.height()) <= 0.3 * micron and max(box.width(), box.height()) >= 2 * micron \
                and well_inside(box, die, keep, 50 * micron):
            return box
    return None


def standard_cell(gds, die, keep, micron):
    """A standard cell placed well inside the core, and its outline."""
    for instance in gds.top.each_inst():
        outline = gds.outline(instance.cell.name)
        if instance.cell.name.startswith("sg13g2_") and outline is not None:
            box = outline.transformed(instance.cplx_trans)
            if well_inside(box, die, keep, 50 * micron):
                return instance, box
    return None, None


def first_macro(gds, layout):
    for name, master, x, y, orient in layout.components:
        outline = gds.outline(master)
        if master.startswith(MACRO_PREFIX) and outline is not None:
            return gds.to_dbu(placed_box(x, y, orient, outline.width() * gds.dbu, outline.height() * gds.dbu))
    return None


def fault_test(args, layout):
    os.makedirs(args.fault_dir, exist_ok=True)
    if check(args.gds, layout, args):
        print("the unbroken layout fails, so no fault can be judged")
        return False
    gds = GdsLayout(args.gds, args.top, args.threads)
    micron = int(round(1 / gds.dbu))
    die = gds.to_dbu(layout.die)
    keep = gds.to_dbu(args.keepout)
    wire = signal_wire(gds, die, keep, micron)
    _, cell = standard_cell(gds, die, keep, micron)
    macro = first_macro(gds, layout)
    del gds

    # Each fault: the rule it breaks, then a shape that it adds, a layer whose
    # fill it clears, or a cell that it takes out
    middle = (die.left + die.right) // 2
    inside = keep.p1 + db.Vector(20 * micron, 20 * micron)
    faults = [
        ("fill in the keep-out", "keep-out", "add", ("Metal2", FILL_TYPE),
         db.Box(inside, inside + db.Vector(2 * micron, 2 * micron))),
        ("shape on TopMetal2", "TopMetal2", "add", ("TopMetal2", 0),
         db.Box(die.center(), die.center()).enlarged(5 * micron // 2)),
        ("Metal2 fill touching a signal wire", "floating", "add", ("Metal2", FILL_TYPE),
         wire and (db.Box(wire.right, wire.bottom, wire.right + micron, wire.bottom + 2 * micron)
                   if wire.height() > wire.width() else
                   db.Box(wire.left, wire.top, wire.left + 2 * micron, wire.top + micron))),
        ("Activ fill over a cell", "cell outlines", "add", ("Activ", FILL_TYPE),
         cell and db.Box(cell.center(), cell.center()).enlarged(micron // 4)),
        ("metal fill within the edge margin", "edge margin", "add", ("Metal5", FILL_TYPE),
         db.Box(middle, die.top - 2 * micron, middle + micron, die.top - micron)),
        ("Metal3 with no fill", "layers filled", "clear", ("Metal3", FILL_TYPE), True),
        ("Metal1 fill over a macro", "macros", "add", ("Metal1", FILL_TYPE),
         macro and db.Box(macro.center(), macro.center()).enlarged(micron // 2)),
        ("fill beside the keep-out", "keep-out margin", "add", ("TopMetal1", FILL_TYPE),
         db.Box(keep.left - 2 * micron, keep.center().y, keep.left - micron, keep.center().y + micron)),
        ("cell left out of the GDS", "inputs", "remove", (None, None), cell),
    ]
    caught = 0
    for name, rule, action, (layer, datatype), box in faults:
        print("FAULT %s" % name)
        if not box:
            print("MISSED %s: the layout has no place for it" % name)
            continue
        broken = GdsLayout(args.gds, args.top, args.threads)
        if action == "add":
            number = FILL_LAYERS.get(layer) or TOP_LAYERS[layer]
            broken.top.shapes(broken.layout.layer(number, datatype)).insert(box)
        elif action == "clear":
            index = broken.indexes.get((FILL_LAYERS[layer], datatype))
            if index is not None:
                broken.layout.clear_layer(index)
        else:
            instance, _ = standard_cell(broken, die, keep, micron)
            instance.delete()
        path = os.path.join(args.fault_dir, re.sub(r"\W+", "_", name) + ".gds")
        broken.layout.write(path)
        del broken
        failed = check(path, layout, args)
        if rule in failed:
            caught += 1
            print("CAUGHT %s" % name)
        else:
            print("MISSED %s: rule %s passed" % (name, rule))
    print("%d of %d faults caught" % (caught, len(faults)))
    return caught == len(faults)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="npd")
    parser.add_argument("--keepout", required=True, metavar="X1,Y1,X2,Y2", help="in um")
    parser.add_argument("--edge", type=float, default=3.0, help="fill-free margin in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault-test", action="store_true")
    parser.add_argument("--fault-dir", default="build/fill_faults")
    args = parser.parse_args()

    try:
        values = [float(value) for value in args.keepout.split(",")]
        if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
            raise Failure("keep-out %s is not X1,Y1,X2,Y2" % args.keepout)
        args.keepout = tuple(values)
        layout = DefLayout(args.def_path)
        if args.fault_test:
            return 0 if fault_test(args, layout) else 1
        return 1 if check(args.gds, layout, args) else 0
    except (Failure, ValueError, RuntimeError, MemoryError) as error:
        print("check_fill: FAIL, cannot run: %s" % str(error).splitlines()[0])
        return 1


if __name__ == "__main__":
    sys.exit(main())
