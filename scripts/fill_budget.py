#!/usr/bin/env python3
# ============================================================================
# fill_budget.py
# Layer density of a layout by source, for fill
# ============================================================================
"""Share of the outline that each source adds to each filled layer."""

import argparse
import math
import os
import re
import sys
import time

import klayout.db as db

from density import (LAYERS, Failure, find_die, kit_limit, make_windows, read_layer_numbers,
                     read_rule_table, read_rule_values)

FILLED_LAYERS   = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
REQUIRED_LAYERS = ("Activ", "GatPoly", "Metal1")
HALO_UM         = 10.0
TILE_UM         = 200.0
FILL_PURPOSE    = "filler"

# Cell classes by name, tried in this order
CELL_CLASSES = [
    ("macros",    re.compile(r"RM_IHPSG13")),
    ("fillcells", re.compile(r"sg13g2_fill_")),
    ("decaps",    re.compile(r"sg13g2_decap_")),
    ("logic",     re.compile(r"sg13g2_")),
]

# Sources in the order that an area is given to them. An area that two
# sources cover (a cell pin under a wire) counts once, for the first.
SOURCES = [
    # key          label
    ("macros",     "SRAM macros"),
    ("logic",      "Logic cells"),
    ("fillcells",  "Fill cells"),
    ("decaps",     "Decap cells"),
    ("topdrawn",   "Top cell, drawn"),
    ("topfill",    "Top cell, fill"),
]

FILL_PLACES = [
    ("macro",     "Fill over macros"),
    ("halo",      "Fill in halos"),
    ("rows",      "Fill in rows"),
    ("elsewhere", "Fill elsewhere"),
]


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------
def read_site_sizes(paths):
    """Width and height in um of every SITE in the LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure("no LEF file %s" % path)
        text = open(path).read()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise Failure("site %s in %s has no SIZE" % (name, path))
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def_rows(path, site_sizes):
    """Die box and row boxes in um from the head of a DEF."""
    if not os.path.isfile(path):
        raise Failure("no DEF file %s" % path)
    units = None
    die = None
    rows = []
    row_pattern = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+"
                             r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            break
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(points) != 2:
                raise Failure("%s line %d: DIEAREA is not a rectangle" % (path, number))
            die = [int(value) for point in points for value in point]
        elif words[0] == "ROW":
            match = row_pattern.match(line.strip())
            if not match:
                raise Failure("%s line %d: cannot read the row '%s'" % (path, number, line.strip()))
            rows.append(match.groups())
    if units is None or die is None:
        raise Failure("%s has no UNITS or DIEAREA ahead of its components" % path)
    if not rows:
        raise Failure("%s has no ROW" % path)

    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in rows:
        if site not in site_sizes:
            raise Failure("site %s of the DEF's rows is in no LEF given" % site)
        if orient not in ("N", "FS", "S", "FN"):
            raise Failure("row orientation %s is not a horizontal row" % orient)
        width, height = site_sizes[site]
        x, y = int(x) / units, int(y) / units
        count_x, count_y = int(count_x), int(count_y)
        step_x = int(step_x) / units or width
        step_y = int(step_y) / units or height
        boxes.append(db.DBox(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return db.DBox(*(value / units for value in die)), boxes


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def classify_cells(layout, top):
    """Cell indexes of each class among the top cell's children."""
    classes = {key: set() for key, _ in CELL_CLASSES}
    for index in top.each_child_cell():
        name = layout.cell(index).name
        for key, pattern in CELL_CLASSES:
            if pattern.match(name):
                classes[key].add(index)
                break

    # A classed cell placed below the top level would be counted with the
    # wrong source, because cell selection follows the cell and not the
    # instance. Only the macros' own cells may lie deeper.
    macro_tree = set(classes["macros"])
    for index in classes["macros"]:
        macro_tree.update(layout.cell(index).called_cells())
    for index in top.called_cells():
        cell = layout.cell(index)
        if index in macro_tree and index not in classes["macros"]:
            continue
        if not any(pattern.match(cell.name) for _, pattern in CELL_CLASSES):
            continue
        parents = set(cell.each_parent_cell()) - {top.cell_index()}
        if parents:
            raise Failure("%s is placed inside %s, not only in the top cell"
                          % (cell.name, ", ".join(sorted(layout.cell(parent).name for parent in parents))))
    return classes


def instance_counts(top, classes):
    counts = {key: 0 for key in classes}
    counts["other"] = 0
    for instance in top.each_inst():
        key = next((key for key, indexes in classes.items() if instance.cell_index in indexes), "other")
        counts[key] += instance.size()
    return counts


def macro_outlines(layout, top, numbers, macro_cells):
    """Placed outline of every macro, from its own prBoundary where it has one."""
    boundary = [layout.find_layer(*numbers[name]) for name in ("prBoundary.drawing", "prBoundary.boundary")
                if name in numbers]
    boundary = [index for index in boundary if index is not None]
    outlines = []
    for instance in top.each_inst():
        if instance.cell_index not in macro_cells:
            continue
        cell = layout.cell(instance.cell_index)
        box = db.Box()
        for index in boundary:
            box += cell.bbox_per_layer(index)
        if box.empty():
            box = cell.bbox()
        for array_trans in instance.cell_inst.each_trans():
            outlines.append(box.transformed(array_trans).to_dtype(layout.dbu))
    return outlines


def source_iterator(layout, top, index, cells, everything_but):
    # A cell's mark passes down to the cells below it. The select_all and
    # unselect_all calls would mark every cell, so they are not used.
    iterator = db.RecursiveShapeIterator(layout, top, index)
    if everything_but:
        iterator.unselect_cells(list(cells))
    else:
        iterator.unselect_cells([top.cell_index()])
        iterator.select_cells(list(cells))
    return iterator


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
class Sums(db.TileOutputReceiver):
    def __init__(self, count):
        self.totals = [0] * count

    def put(self, ix, iy, tile, obj, dbu, clip):
        for index, value in enumerate(obj):
            self.totals[index] += value


def measure_layer(layout, top, numbers, layer, classes, places, die, windows, extent, threads):
    """Areas in um2: each source, each fill place, the layer in each window, and outside the die."""
    _, added, removed, *_ = next(entry for entry in LAYERS if entry[0] == layer)
    purposes = {}
    for purpose in added + ((removed,) if removed else ()):
        name = "%s.%s" % (layer, purpose)
        if name not in numbers:
            raise Failure("the kit's layer properties have no %s" % name)
        index = layout.find_layer(*numbers[name])
        if index is not None:
            purposes[purpose] = index

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(extent.left, extent.bottom)
    processor.tiles(max(1, math.ceil(extent.width() / TILE_UM)), max(1, math.ceil(extent.height() / TILE_UM)))

    everything = set().union(*classes.values())
    selections = {
        "macros":    (classes["macros"], False, [p for p in added if p in purposes]),
        "logic":     (classes["logic"], False, [p for p in added if p in purposes]),
        "fillcells": (classes["fillcells"], False, [p for p in added if p in purposes]),
        "decaps":    (classes["decaps"], False, [p for p in added if p in purposes]),
        "topdrawn":  (everything, True, [p for p in added if p in purposes and p != FILL_PURPOSE]),
        "topfill":   (everything, True, [p for p in added if p in purposes and p == FILL_PURPOSE]),
    }
    inputs = {}
    for key, (cells, everything_but, parts) in selections.items():
        inputs[key] = []
        if not cells and not everything_but:
            continue
        for purpose in parts:
            name = "%s_%s" % (key, purpose)
            processor.input(name, source_iterator(layout, top, purposes[purpose], cells, everything_but))
            inputs[key].append(name)
    if removed in purposes:
        processor.input("slit", db.RecursiveShapeIterator(layout, top, purposes[removed]))

    # The processor holds no reference of its own to a region given to it.
    die_region = db.Region(die.to_itype(layout.dbu))
    processor.var("die", die_region)
    for key, region in places.items():
        processor.var("place_%s" % key, region)
    for number, window in enumerate(windows):
        processor.var("window%d" % number, window.to_itype(layout.dbu))

    # Each source less every earlier one, clipped to the tile and the die
    script = ["var inside = _tile & die"]
    outputs = []
    covered = None
    for key, _ in SOURCES:
        if not inputs[key]:
            outputs.append("0")
            continue
        script.append("var %s = (%s) & inside" % (key, " + ".join(inputs[key])))
        part = key if covered is None else "(%s - %s)" % (key, covered)
        if removed in purposes:
            part = "(%s - slit)" % part
        script.append("var %s_only = %s" % (key, part))
        outputs.append("%s_only.area" % key)
        script.append("var upto_%s = %s" % (key, key if covered is None else "%s + %s" % (covered, key)))
        covered = "upto_%s" % key

    if inputs["topfill"]:
        outputs += ["(topfill_only & place_%s).area" % key for key, _ in FILL_PLACES if key != "elsewhere"]
    else:
        outputs += ["0"] * (len(FILL_PLACES) - 1)

    if covered:
        layer_expression = "(%s - slit)" % covered if removed in purposes else covered
        script.append("var layer = %s" % layer_expression)
        outputs += ["layer.area(window%d)" % number for number in range(len(windows))]
        every_input = [name for names in inputs.values() for name in names]
        outputs.append("(((%s) & _tile) - die).area" % " + ".join(every_input))
    else:
        outputs += ["0"] * (len(windows) + 1)

    script.append("_output(sums, [%s])" % ", ".join(outputs))
    sums = Sums(len(outputs))
    processor.output("sums", sums)
    processor.queue("; ".join(script))
    processor.execute("fill budget %s" % layer)

    scale = layout.dbu * layout.dbu
    values = [value * scale for value in sums.totals]
    areas = dict(zip([key for key, _ in SOURCES], values[:len(SOURCES)]))
    places_area = values[len(SOURCES):len(SOURCES) + len(FILL_PLACES) - 1]
    fill_places = dict(zip([key for key, _ in FILL_PLACES], places_area))
    fill_places["elsewhere"] = areas["topfill"] - sum(places_area)
    window_areas = values[len(SOURCES) + len(FILL_PLACES) - 1:-1]
    return areas, fill_places, window_areas, values[-1]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def aligned(row, widths):
    return "  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                     for column, cell in enumerate(row)).rstrip()


def column_widths(header, rows):
    return [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]


def text_table(header, rows):
    widths = column_widths(header, rows)
    rule = "  ".join("-" * width for width in widths)
    return [aligned(header, widths), rule] + [aligned(row, widths) for row in rows]


def rst_table(header, rows):
    widths = column_widths(header, rows)
    rule = "  ".join("=" * width for width in widths)
    return [rule, aligned(header, widths), rule] + [aligned(row, widths) for row in rows] + [rule]


def build_tables(results, windows, limits, die_area):
    header = ["Source"] + list(FILLED_LAYERS)
    labels = [(key, label) for key, label in SOURCES if key != "topfill"] + FILL_PLACES

    def source_value(layer, key):
        areas, fill_places, _, _ = results[layer]
        return fill_places[key] if key in fill_places else areas[key]

    area_rows = []
    share_rows = []
    for key, label in labels:
        area_rows.append([label] + ["%.1f" % source_value(layer, key) for layer in FILLED_LAYERS])
        share_rows.append([label] + ["%.2f" % (100.0 * source_value(layer, key) / die_area)
                                     for layer in FILLED_LAYERS])

    totals = {layer: sum(results[layer][0].values()) for layer in FILLED_LAYERS}
    minimum = {layer: limits[layer][0] for layer in FILLED_LAYERS}
    area_rows.append(["Total"] + ["%.1f" % totals[layer] for layer in FILLED_LAYERS])
    area_rows.append(["Global minimum"] + ["%.1f" % (minimum[layer].value * die_area) for layer in FILLED_LAYERS])
    area_rows.append(["Margin"] + ["%.1f" % (totals[layer] - minimum[layer].value * die_area)
                                   for layer in FILLED_LAYERS])

    share_rows.append(["Total"] + ["%.2f" % (100.0 * totals[layer] / die_area) for layer in FILLED_LAYERS])
    share_rows.append(["Global rule"] + [minimum[layer].rule for layer in FILLED_LAYERS])
    share_rows.append(["Global minimum"] + ["%.2f" % (100.0 * minimum[layer].value) for layer in FILLED_LAYERS])
    share_rows.append(["Margin"] + ["%.2f" % (100.0 * (totals[layer] / die_area - minimum[layer].value))
                                    for layer in FILLED_LAYERS])

    lowest = {}
    for layer in FILLED_LAYERS:
        densities = [(area / window.area(), window) for window, area in zip(windows, results[layer][2])]
        lowest[layer] = min(densities, key=lambda item: item[0])
    share_rows.append(["Lowest window"] + ["%.2f" % (100.0 * lowest[layer][0]) for layer in FILLED_LAYERS])
    share_rows.append(["Lowest window at (um)"] + ["%.1f,%.1f" % (lowest[layer][1].left, lowest[layer][1].bottom)
                                                   for layer in FILLED_LAYERS])
    window_limit = {layer: limits[layer][1] for layer in FILLED_LAYERS}
    share_rows.append(["Window rule"] + [window_limit[layer].rule if window_limit[layer] else "none"
                                         for layer in FILLED_LAYERS])
    share_rows.append(["Window minimum"] + ["%.2f" % (100.0 * window_limit[layer].value) if window_limit[layer]
                                            else "" for layer in FILLED_LAYERS])
    share_rows.append(["Window margin"] + ["%.2f" % (100.0 * (lowest[layer][0] - window_limit[layer].value))
                                           if window_limit[layer] else "" for layer in FILLED_LAYERS])
    return header, area_rows, share_rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    kit_root = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("top", metavar="TOP")
    parser.add_argument("--def", dest="def_file", metavar="DEF", help="DEF of the layout (default: beside the GDS)")
    parser.add_argument("--lef", action="append", metavar="LEF",
                        help="LEF with the rows' site (default: the kit's standard-cell LEF)")
    parser.add_argument("--rst", metavar="FILE", help="also write the tables as reStructuredText")
    parser.add_argument("--threads", type=int, default=4, choices=[1, 2, 3, 4])
    parser.add_argument("--kit", default=os.path.join(kit_root, "libs.tech", "klayout", "tech"),
                        help="the kit's KLayout technology folder")
    args = parser.parse_args()
    args.def_file = args.def_file or os.path.splitext(args.gds)[0] + ".def"
    args.lef = args.lef or [os.path.join(kit_root, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]

    try:
        return run(args)
    except Failure as fault:
        print("fill_budget: FAIL %s" % fault)
        return 1


def run(args):
    start = time.time()

    # Kit rules
    numbers = read_layer_numbers(os.path.join(args.kit, "sg13g2.lyp"))
    values, _ = read_rule_values(args.kit)
    table = read_rule_table(os.path.join(args.kit, "drc", "docs", "main_rules.md"))
    limits = {}
    for name, _, _, low, _, window_low, _, window_key in LAYERS:
        if name in FILLED_LAYERS:
            limits[name] = (kit_limit(low, values, table), kit_limit(window_low, values, table, window_key))
    window_sizes = {limit[1].window for limit in limits.values() if limit[1]}
    if len(window_sizes) != 1:
        raise Failure("the kit's window rules use more than one window size: %s" % sorted(window_sizes))
    window_size = window_sizes.pop()
    window_step = window_size / 2.0

    # Layout
    if not os.path.isfile(args.gds):
        raise Failure("no layout file %s" % args.gds)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Failure("cannot read %s: %s" % (args.gds, str(error).splitlines()[0]))
    if args.top not in [cell.name for cell in layout.top_cells()]:
        raise Failure("%s is not a top cell of %s" % (args.top, args.gds))
    top = layout.cell(args.top)
    die, die_source = find_die(layout, top, numbers)
    die_area = die.area()

    # Rows and macros
    def_die, rows = read_def_rows(args.def_file, read_site_sizes(args.lef))
    if (def_die.p1 - die.p1).length() > layout.dbu or (def_die.p2 - die.p2).length() > layout.dbu:
        raise Failure("the DEF's die %s differs from the GDS's %s (%s)" % (def_die, die, die_source))
    classes = classify_cells(layout, top)
    counts = instance_counts(top, classes)
    outlines = macro_outlines(layout, top, numbers, classes["macros"])

    dbu = layout.dbu
    die_region = db.Region(die.to_itype(dbu))
    macro_region = db.Region([box.to_itype(dbu) for box in outlines]).merged()
    halo_region = (db.Region([box.enlarged(HALO_UM, HALO_UM).to_itype(dbu) for box in outlines])
                   - macro_region) & die_region
    row_region = db.Region([box.to_itype(dbu) for box in rows]) - macro_region - halo_region
    places = {"macro": macro_region, "halo": halo_region, "rows": row_region}
    windows = make_windows(die, window_size, window_step)
    extent = top.dbbox() + die

    results = {}
    outside = {}
    for layer in FILLED_LAYERS:
        results[layer] = measure_layer(layout, top, numbers, layer, classes, places, die, windows, extent,
                                       args.threads)
        if results[layer][3] > 0:
            outside[layer] = results[layer][3]
    empty = [layer for layer in REQUIRED_LAYERS if not sum(results[layer][0].values())]
    if empty:
        raise Failure("%s has no shapes on %s" % (args.top, ", ".join(empty)))
    header, area_rows, share_rows = build_tables(results, windows, limits, die_area)

    # Report
    facts = [
        "%s in %s, rows from %s" % (args.top, args.gds, args.def_file),
        "die %.2f,%.2f to %.2f,%.2f um, %.2f um2 (%s), every share is of this area"
        % (die.left, die.bottom, die.right, die.top, die_area, die_source),
        "instances: %d macros, %d logic cells, %d fill cells, %d decap cells, %d others (vias and the like)"
        % (counts["macros"], counts["logic"], counts["fillcells"], counts["decaps"], counts["other"]),
        "macro outlines %.1f um2, halos of %.0f um %.1f um2, rows outside both %.1f um2"
        % (macro_region.area() * dbu * dbu, HALO_UM, halo_region.area() * dbu * dbu,
           row_region.area() * dbu * dbu),
        "windows %.0f x %.0f um at a %.0f um step with the last row and column flush with the die, %d windows"
        % (window_size, window_size, window_step, len(windows)),
        "an area that two sources cover counts for the one listed first",
    ]
    for layer, area in outside.items():
        facts.append("%s has %.1f um2 outside the die, which no source counts" % (layer, area))

    lines = ["fill_budget: " + facts[0]] + ["  " + fact for fact in facts[1:]]
    lines += ["", "Area that each source adds (um2)"] + text_table(header, area_rows)
    lines += ["", "Share of the outline (%)"] + text_table(header, share_rows)
    print("\n".join(lines))

    if args.rst:
        text = ["Layer density of ``%s`` by source, measured on ``%s``." % (args.top, args.gds), ""]
        text += ["- %s%s." % (fact[0].upper(), fact[1:]) for fact in facts[1:]]
        text += ["", "The area that each source adds to each layer is given in the following table (um2).", ""]
        text += rst_table(header, area_rows)
        text += ["", "The same areas as shares of the outline, with the rules, are given in the "
                 "following table (%).", ""]
        text += rst_table(header, share_rows)
        with open(args.rst, "w") as output:
            output.write("\n".join(text) + "\n")

    print()
    print("fill_budget: %d layers in %.1f s on %d threads" % (len(FILLED_LAYERS), time.time() - start, args.threads))
    return 0


if __name__ == "__main__":
    sys.exit(main())
