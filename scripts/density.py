#!/usr/bin/env python3
# ============================================================================
# density.py
# Layer densities of a layout against the kit's rules
# ============================================================================
"""Measure the Activ, GatPoly and metal densities of a GDS top cell.

Limits and rule names are read from the kit's density deck files, and layer
numbers from its layer properties.
"""

import argparse
import json
import math
import os
import re
import sys
import time

import klayout.db as db

# Each rule is the deck's value key and the rule's name in the kit's table.
# A layer is its added parts less its removed part, as the density deck
# combines them.
LAYERS = [
    # name        added parts                     removed  global minimum         global maximum          window minimum            window maximum            window size
    ("Activ",     ("drawing", "filler", "mask"),  None,    ("AFil_g", "AFil.g"),  ("AFil_g1", "AFil.g1"), ("AFil_g2", "AFil.g2"),   ("AFil_g3", "AFil.g3"),   "AFil_g_w"),
    ("GatPoly",   ("drawing", "filler"),          None,    ("GFil_g", "GFil.g"),  None,                   None,                     None,                     None),
    ("Metal1",    ("drawing", "filler"),          "slit",  ("M1_j", "M1.j"),      ("M1_k", "M1.k"),       ("MFil_h", "M1Fil.h"),    ("MFil_k", "M1Fil.k"),    "MFil_h_w"),
    ("Metal2",    ("drawing", "filler"),          "slit",  ("Mn_j", "M2.j"),      ("Mn_k", "M2.k"),       ("MFil_h", "M2Fil.h"),    ("MFil_k", "M2Fil.k"),    "MFil_h_w"),
    ("Metal3",    ("drawing", "filler"),          "slit",  ("Mn_j", "M3.j"),      ("Mn_k", "M3.k"),       ("MFil_h", "M3Fil.h"),    ("MFil_k", "M3Fil.k"),    "MFil_h_w"),
    ("Metal4",    ("drawing", "filler"),          "slit",  ("Mn_j", "M4.j"),      ("Mn_k", "M4.k"),       ("MFil_h", "M4Fil.h"),    ("MFil_k", "M4Fil.k"),    "MFil_h_w"),
    ("Metal5",    ("drawing", "filler"),          "slit",  ("Mn_j", "M5.j"),      ("Mn_k", "M5.k"),       ("MFil_h", "M5Fil.h"),    ("MFil_k", "M5Fil.k"),    "MFil_h_w"),
    ("TopMetal1", ("drawing", "filler"),          "slit",  ("TM1_c", "TM1.c"),    ("TM1_d", "TM1.d"),     None,                     None,                     None),
    ("TopMetal2", ("drawing", "filler"),          "slit",  ("TM2_c", "TM2.c"),    ("TM2_d", "TM2.d"),     None,                     None,                     None),
]

TILE_UM = 200.0
OUTLINE_LAYERS = ("prBoundary",)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
def read_layer_numbers(path):
    """Layer and datatype of every 'Name.purpose' in a layer properties file."""
    if not os.path.isfile(path):
        raise Failure("no layer properties file %s" % path)
    numbers = {}
    for block in re.findall(r"<properties>(.*?)</properties>", open(path).read(), re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        name = re.search(r"<name>([^<]+)</name>", block)
        if source and name:
            numbers[name.group(1).strip()] = (int(source.group(1)), int(source.group(2)))
    return numbers


def read_rule_values(tech_dir):
    """Rule values as the density deck takes them, its process file over its defaults."""
    default_path = os.path.join(tech_dir, "drc", "rule_decks", "sg13g2_tech_default.json")
    process_path = os.path.normpath(os.path.join(tech_dir, "..", "python", "sg13g2_pycell_lib",
                                                 "sg13g2_tech_mod.json"))
    values = {}
    sources = []
    for path in (default_path, process_path):
        if not os.path.isfile(path):
            raise Failure("no rule value file %s" % path)
        values.update(json.load(open(path))["drc_rules"])
        sources.append(path)
    return values, sources


def read_rule_table(path):
    """Description and value column of each row of the kit's rule table."""
    if not os.path.isfile(path):
        raise Failure("no rule table %s" % path)
    table = {}
    for line in open(path, encoding="utf-8"):
        cells = [cell.strip() for cell in line.split("|")]
        if len(cells) >= 4 and cells[1] and not cells[1].startswith(("Rule", "-")):
            table[cells[1]] = (cells[2], cells[3])
    return table


class Limit:
    def __init__(self, rule, value, window=None):
        self.rule = rule
        self.value = value
        self.window = window

    def text(self):
        return "%5.2f %-8s" % (100.0 * self.value, self.rule)


def kit_limit(entry, values, table, window_key=None):
    """A limit whose value agrees between the deck's values and the rule table."""
    if entry is None:
        return None
    key, rule = entry
    if key not in values:
        raise Failure("the kit's rule values have no %s (rule %s)" % (key, rule))
    if rule not in table:
        raise Failure("the kit's rule table has no rule %s" % rule)
    description, shown = table[rule]
    value = float(values[key])
    number = re.match(r"[\d.]+", shown)
    if not number or abs(float(number.group(0)) - 100.0 * value) > 1e-6:
        raise Failure("rule %s is %s %% in the table but %s in the deck's values" % (rule, shown, value))
    window = None
    if window_key:
        window = float(values[window_key])
        size = re.search(r"([\d.]+)\s*x\s*([\d.]+)", description)
        if not size or float(size.group(1)) != window:
            raise Failure("rule %s window differs from %s = %s um" % (rule, window_key, window))
    return Limit(rule, value, window)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def parse_box(text):
    try:
        x1, y1, x2, y2 = (float(value) for value in text.split(","))
    except ValueError:
        raise Failure("a box is X1,Y1,X2,Y2 in um, not '%s'" % text)
    if x2 <= x1 or y2 <= y1:
        raise Failure("box %s is empty" % text)
    return db.DBox(x1, y1, x2, y2)


def layer_index(layout, numbers, name):
    if name not in numbers:
        raise Failure("the kit's layer properties have no %s" % name)
    return layout.find_layer(*numbers[name])


def has_shapes(layout, top, index):
    return index is not None and not top.begin_shapes_rec(index).at_end()


def find_die(layout, top, numbers):
    """Density area as the deck selects it: prBoundary, then EdgeSeal, then the extent."""
    for name in ("prBoundary.drawing", "EdgeSeal.boundary"):
        index = layout.find_layer(*numbers[name]) if name in numbers else None
        if has_shapes(layout, top, index):
            return db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu), name
    return top.dbbox(), "layout extent"


def window_starts(low, high, size, step):
    """Window origins along one axis, with a last window flush with the far edge."""
    length = high - low
    count = max(1 + int(math.floor((length - size) / step + 1e-9)), 1)
    starts = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step + 1e-9:
        starts.append(high - size)
    return starts


def make_windows(die, size, step):
    return [db.DBox(x, y, min(x + size, die.right), min(y + size, die.top))
            for y in window_starts(die.bottom, die.top, size, step)
            for x in window_starts(die.left, die.right, size, step)]


def overlap_area(first, second):
    box = first & second
    return 0.0 if box.empty() else box.area()


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
class Sums(db.TileOutputReceiver):
    def __init__(self, count):
        self.totals = [0] * count

    def put(self, ix, iy, tile, obj, dbu, clip):
        for index, value in enumerate(obj):
            self.totals[index] += value


def measure(layout, top, parts, removed, boxes, extent, threads):
    """Merged areas in um2: drawing, filler, and the combined layer in each box."""
    # Each tile is merged flat and clipped to itself. A deep-mode region was
    # not used because its area counted overlaps between cell instances twice
    # (0.05% too much Activ on a full block).
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    # A fixed tile field over the whole extent, because a small input would
    # otherwise be taken as one piece without a tile to clip to.
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(extent.left, extent.bottom)
    processor.tiles(max(1, int(math.ceil(extent.width() / TILE_UM))),
                    max(1, int(math.ceil(extent.height() / TILE_UM))))

    names = []
    for purpose, index in parts.items():
        processor.input(purpose, layout, top.cell_index(), index)
        names.append(purpose)
    for number, box in enumerate(boxes):
        processor.var("box%d" % number, box.to_itype(layout.dbu))

    def merged(purposes):
        present = [name for name in purposes if name in names]
        return "((%s).merged & _tile)" % " + ".join(present) if present else None

    combined = merged([name for name in names if name != removed])
    if removed in names:
        combined = "(%s - %s)" % (combined, removed)
    script = ["var layer = %s" % combined]
    values = []
    for purpose in ("drawing", "filler"):
        if purpose in names:
            script.append("var %s_only = %s" % (purpose, merged([purpose])))
            values.append("%s_only.area" % purpose)
        else:
            values.append("0")
    values += ["layer.area(box%d)" % number for number in range(len(boxes))]
    script.append("_output(sums, [%s])" % ", ".join(values))

    sums = Sums(len(values))
    processor.output("sums", sums)
    processor.queue("; ".join(script))
    processor.execute("density")
    scale = layout.dbu * layout.dbu
    return [value * scale for value in sums.totals]


def keepout_contents(layout, top, keepout, names_by_number):
    """Merged area of each layer's shapes inside the keep-out, outline layers left out."""
    box = keepout.to_itype(layout.dbu)
    inside = box.enlarged(-1, -1)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names_by_number.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype))
        if name.split(".")[0] in OUTLINE_LAYERS:
            continue
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, inside, True))
        if shapes.is_empty():
            continue
        area = (shapes & db.Region(box)).area() * layout.dbu * layout.dbu
        found[name] = (area, shapes.count())
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def verdict(densities, minimum, maximum):
    """Rules missed, with the number of windows where more than one is measured."""
    if not minimum and not maximum:
        return "no rule"
    misses = []
    for limit, word, missed in ((minimum, "below", lambda value: value < minimum.value),
                                (maximum, "above", lambda value: value > maximum.value)):
        count = sum(1 for value in densities if limit and missed(value))
        if count:
            share = " in %d of %d" % (count, len(densities)) if len(densities) > 1 else ""
            misses.append("%s %s%s" % (word, limit.rule, share))
    return ", ".join(misses) or "meets"


def limit_text(limit):
    return limit.text() if limit else "%5s %-8s" % ("-", "none")


def print_windows(title, results, windows, limits, window_area):
    print()
    print("Window density %s" % title)
    print("%-10s %10s %-18s %11s %-18s  %-14s  %-14s  %s"
          % ("Layer", "Lowest (%)", "  at (um)", "Highest (%)", "  at (um)",
             "Minimum (%)", "Maximum (%)", "Block alone"))
    print("%s %s %s %s %s  %s  %s  %s" % ("-" * 10, "-" * 10, "-" * 18, "-" * 11, "-" * 18, "-" * 14, "-" * 14, "-" * 16))
    for name, areas in results:
        densities = [(area / window_area(window), window)
                     for window, area in zip(windows, areas[4:]) if window_area(window) > 0]
        lowest = min(densities, key=lambda item: item[0])
        highest = max(densities, key=lambda item: item[0])
        _, _, low, high = limits[name]
        print("%-10s %10.2f   %7.1f, %7.1f %11.2f   %7.1f, %7.1f  %s  %s  %s"
              % (name, 100.0 * lowest[0], lowest[1].left, lowest[1].bottom,
                 100.0 * highest[0], highest[1].left, highest[1].bottom,
                 limit_text(low), limit_text(high), verdict([item[0] for item in densities], low, high)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("top", metavar="TOP")
    parser.add_argument("--keepout", metavar="X1,Y1,X2,Y2",
                        help="keep-out box in um, left out of the block's area")
    parser.add_argument("--window", type=float, metavar="SIZE",
                        help="also report the lowest and highest density of SIZE x SIZE um windows")
    parser.add_argument("--step", type=float, metavar="STEP", help="window step in um (default SIZE/2)")
    parser.add_argument("--require", action="append", metavar="LAYER",
                        help="layer that must hold shapes (default Activ, GatPoly, Metal1)")
    parser.add_argument("--threads", type=int, default=4, choices=[1, 2, 3, 4])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2",
                                                      "libs.tech", "klayout", "tech"),
                        help="the kit's KLayout technology folder")
    args = parser.parse_args()

    try:
        return run(args)
    except Failure as fault:
        print("density: FAIL %s" % fault)
        return 1


def run(args):
    start = time.time()

    # Kit files
    numbers = read_layer_numbers(os.path.join(args.kit, "sg13g2.lyp"))
    names_by_number = {number: name for name, number in numbers.items()}
    values, value_files = read_rule_values(args.kit)
    table_file = os.path.join(args.kit, "drc", "docs", "main_rules.md")
    table = read_rule_table(table_file)
    limits = {}
    for name, _, _, low, high, window_low, window_high, window_key in LAYERS:
        limits[name] = (kit_limit(low, values, table), kit_limit(high, values, table),
                        kit_limit(window_low, values, table, window_key),
                        kit_limit(window_high, values, table, window_key))

    # Layout and areas
    if not os.path.isfile(args.gds):
        raise Failure("no layout file %s" % args.gds)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Failure("cannot read %s: %s" % (args.gds, str(error).splitlines()[0]))
    tops = [cell.name for cell in layout.top_cells()]
    if args.top not in tops:
        raise Failure("%s is not a top cell of %s (top cells: %s)" % (args.top, args.gds, ", ".join(tops) or "none"))
    top = layout.cell(args.top)

    die, die_source = find_die(layout, top, numbers)
    keepout = parse_box(args.keepout) if args.keepout else None
    if keepout and not (die.contains(keepout.p1) and die.contains(keepout.p2)):
        raise Failure("keep-out %s lies outside the die %s" % (keepout, die))
    die_area = die.area()
    keepout_area = keepout.area() if keepout else 0.0
    block_area = die_area - keepout_area

    windows = []
    if args.window:
        if args.window <= 0 or (args.step is not None and args.step <= 0):
            raise Failure("window size and step must be positive")
        windows = make_windows(die, args.window, args.step or args.window / 2.0)

    # An empty box would measure the whole layer, so the keep-out's slot
    # holds the die and its area is dropped below.
    boxes = [die, keepout or die] + windows
    extent = top.dbbox() + die
    required = args.require or ["Activ", "GatPoly", "Metal1"]
    unknown = [name for name in required if name not in [entry[0] for entry in LAYERS]]
    if unknown:
        raise Failure("no measured layer named %s" % ", ".join(unknown))

    results = []
    for name, added, removed, _, _, _, _, _ in LAYERS:
        parts = {}
        for purpose in added + ((removed,) if removed else ()):
            index = layer_index(layout, numbers, "%s.%s" % (name, purpose))
            if has_shapes(layout, top, index):
                parts[purpose] = index
        if "drawing" not in parts and name in required:
            number = numbers["%s.drawing" % name]
            raise Failure("%s (%d/%d) has no shapes in %s" % (name, number[0], number[1], args.top))
        if set(parts) - {removed}:
            areas = measure(layout, top, parts, removed, boxes, extent, args.threads)
        else:
            areas = [0.0] * (2 + len(boxes))
        results.append((name, areas))

    # Keep-out
    intruders = keepout_contents(layout, top, keepout, names_by_number) if keepout else {}
    measured_parts = {"%s.%s" % (entry[0], purpose) for entry in LAYERS for purpose in entry[1]}
    blocking = sorted(name for name in intruders if name in measured_parts)

    # Report
    print("density: %s in %s" % (args.top, args.gds))
    print("  %-10s %9.2f, %8.2f to %8.2f, %8.2f um  %12.2f um2  (%s)"
          % ("die", die.left, die.bottom, die.right, die.top, die_area, die_source))
    if keepout:
        print("  %-10s %9.2f, %8.2f to %8.2f, %8.2f um  %12.2f um2"
              % ("keep-out", keepout.left, keepout.bottom, keepout.right, keepout.top, keepout_area))
    print("  %-10s %-46s %12.2f um2" % ("block", "die less keep-out" if keepout else "whole die", block_area))
    print("  %-10s %s over %s" % ("values", value_files[1], value_files[0]))
    print("  %-10s %s" % ("rule names", table_file))
    print()

    print("%-10s %-7s %12s %10s %9s %8s  %-14s  %-14s  %s"
          % ("Layer", "GDS", "Drawn (um2)", "Fill (um2)", "Block (%)", "Die (%)", "Minimum (%)", "Maximum (%)", "Block alone"))
    print("%s %s %s %s %s %s  %s  %s  %s" % ("-" * 10, "-" * 7, "-" * 12, "-" * 10, "-" * 9, "-" * 8, "-" * 14, "-" * 14, "-" * 16))
    for name, areas in results:
        drawn, fill, in_die, in_keepout = areas[:4]
        in_keepout = in_keepout if keepout else 0.0
        block = (in_die - in_keepout) / block_area
        low, high, _, _ = limits[name]
        number = numbers["%s.drawing" % name]
        print("%-10s %-7s %12.1f %10.1f %9.2f %8.2f  %s  %s  %s"
              % (name, "%d/%d" % number, drawn, fill, 100.0 * block, 100.0 * in_die / die_area,
                 limit_text(low), limit_text(high), verdict([block], low, high)))

    if windows:
        step = args.step or args.window / 2.0
        kit_sizes = sorted({limit.window for entry in limits.values() for limit in entry[2:] if limit})
        print()
        print("Windows of %.0f x %.0f um at a %.0f um step, %d windows"
              % (args.window, args.window, step, len(windows)))
        if kit_sizes and kit_sizes != [args.window]:
            print("Note: the kit's windowed rules use %s um windows" % ", ".join("%.0f" % size for size in kit_sizes))
        print_windows("over its part of the block", results, windows, limits,
                      lambda window: window.area() - (overlap_area(window, keepout) if keepout else 0.0))
        if keepout:
            print_windows("over the whole window, keep-out empty", results, windows, limits,
                          lambda window: window.area())

    print()
    if keepout:
        others = ["%s %.2f um2 (%d shapes)" % (name, intruders[name][0], intruders[name][1])
                  for name in sorted(intruders) if name not in blocking]
        print("keep-out: %s on a measured layer" % ("shapes" if blocking else "no shape"))
        if others:
            print("keep-out: other layers reach in: %s" % ", ".join(others))
    filled = [name for name, areas in results if areas[1] > 0]
    print("fill: %s" % ("none on any measured layer" if not filled else "drawn on " + ", ".join(filled)))
    print("density: %d layers in %.1f s on %d threads" % (len(results), time.time() - start, args.threads))

    if blocking:
        raise Failure("the keep-out holds shapes on %s" % ", ".join(
            "%s (%.2f um2)" % (name, intruders[name][0]) for name in blocking))
    return 0


if __name__ == "__main__":
    sys.exit(main())
