#!/usr/bin/env python3
# ============================================================================
# unit_map.py
# Placement map and extent of each unit
# ============================================================================
"""Draw where the cells of each unit of npd are placed, and measure each unit.

A cell belongs to the unit whose instance path begins its name
(u_beam_transform._18724_, g_lane[0].u_lane.x). Cells of the top module keep
a plain synthesis name (_123_ or a register name with $). Cells that the
layout flow adds are recognized by their name prefixes. A cell that fits
none of these, a master without a LEF size, a component without a location
or a DEF cut off before END DESIGN is a fault, and the exit status is then 1.
"""

import argparse
import math
import os
import re
import struct
import sys
import time
import zlib

import numpy as np

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Key, pattern of the instance path, name, color. The order is the data flow.
UNITS = [
    ("replay",    r"u_replay_in",          "Replay input",              "#e6194b"),
    ("combiner",  r"u_combiner",           "Symbol combiner",           "#f58231"),
    ("transform", r"u_beam_transform",     "Beam transform",            "#4363d8"),
    ("corner",    r"u_corner_turn",        "Corner turn",               "#911eb4"),
    ("sequencer", r"u_sequencer",          "Sequencer",                 "#000075"),
    ("hop",       r"u_hop_gen",            "Hopping generator",         "#f032e6"),
    ("lane0",     r"g_lane\[0\]\.u_lane",  "Beam lane 0",               "#3cb44b"),
    ("lane1",     r"g_lane\[1\]\.u_lane",  "Beam lane 1",               "#aaee33"),
    ("search",    r"u_timing_search",      "Timing search",             "#9a6324"),
    ("report",    r"u_report",             "Report port",               "#800000"),
    ("regs",      r"u_regs",               "Register file",             "#00c8e6"),
    ("mbist",     r"u_mbist",              "Self-test controller",      "#fabed4"),
    ("bgbuf",     r"u_bgbuf_p\d_l\d",      "Beam-group bank wrappers",  "#808000"),
    ("accbank",   r"u_accbank_l\d(_h\d)?", "Accumulator bank wrappers", "#469990"),
    ("reset",     r"u_reset_sync_\w+",     "Reset synchronizers",       "#ffb000"),
    ("top",       r"npd",                  "Top module logic",          "#000000"),
]
UNIT_KEYS = [unit[0] for unit in UNITS]
UNIT_PATTERNS = [(index, re.compile(pattern + r"$")) for index, (_, pattern, _, _) in enumerate(UNITS)]
WRAPPER_UNITS = ("bgbuf", "accbank")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_")

# Cells of the layout flow, by kind. Fill and tap cells are counted but not
# drawn, since they cover every free site of the final layout.
FLOW_KINDS = [
    ("fill",    r"FILLER_\w+",                                   False),
    ("tap",     r"(TAP|PHY|WELLTAP|ENDCAP)_\w+",                 False),
    ("antenna", r"ANTENNA_\w+",                                  True),
    ("clock",   r"clkbuf_\w+|clkload\d+|clkinv_\w+|sram_clock_root|\w+_delay_\d+", True),
    ("port",    r"(input|output)\d+",                            True),
    ("repair",  r"(rebuffer|remap|split|load_slew|max_cap|max_length|fanout|wire|gain|clone)\d+", True),
    ("hold",    r"hold\d+",                                      True),
    ("scan",    r"scan_enable_buffer_\d+|scan_lockup_\d+|scan_lockup_tie|scan_data_tie", True),
    ("spare",   r"spare_\w+",                                    True),
]
FLOW_PATTERNS = [(index, re.compile(pattern + r"$")) for index, (_, pattern, _) in enumerate(FLOW_KINDS)]
FLOW_COLOR = "#c8c8c8"

# ----------------------------------------------------------------------------
# Plan of the logic
# ----------------------------------------------------------------------------
# Regions that the design plan, section 7.4 (Logic and pins), gives each unit
# in words, turned into boxes in um on the frozen outline of section 7.1
# (2,347.20 by 1,564.92 um) and the macro places of section 7.3. The logic
# band lies between the pin edges of the south strip (y = 223.6) and the
# north strip (y = 1,341.1), less the 10 um halo, and reaches east to the pin
# edge of the east column (x = 2,154.2). The replay pins span 650 um of the
# west edge around the band's middle (y = 457 to 1,107). The die center is
# at x = 1,173.6. The plan places neither the hopping generator nor the
# wrappers and synchronizers.
#   key            x1       y1       x2       y2     place in the plan
PLAN = [
    ("replay",       0.0,   457.0,   150.0,  1107.0, "west edge, at the replay pins"),
    ("combiner",     0.0,   457.0,   350.0,  1107.0, "west edge, centered on the replay pins"),
    ("transform",  350.0,   234.0,  1000.0,  1331.0, "west of center, full band height"),
    ("corner",    1000.0,   234.0,  1400.0,  1331.0, "center, along the accumulator pin edges"),
    ("sequencer", 1000.0,   234.0,  1400.0,  1331.0, "center, along the accumulator pin edges"),
    ("lane0",     1000.0,   234.0,  1800.0,  1331.0, "accumulate in the center, multiply east of it"),
    ("search",    1800.0,   234.0,  2144.0,  1172.0, "east, west of the east column, below the keep-out"),
    ("report",    2028.0,     0.0,  2347.2,   260.0, "southeast corner, beside the report pins"),
    ("regs",         0.0,     0.0,   350.0,   457.0, "southwest corner, above the AXI pins"),
]

# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_sizes(path, sizes):
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes.setdefault(name, (float(words[1]), float(words[3].rstrip(";"))))
                name = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
BLOCKAGE = re.compile(r"-\s*PLACEMENT\b.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.components = []
        self.declared = None
        self.ended = False
        self.complete = False
        self.keepouts = []
        self.unplaced = []


def read_def(path):
    """Stream the DEF, keeping the die, placement blockages and components."""
    layout = Layout()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [int(v) for v in re.findall(r"-?\d+", text)]
                    xs, ys = points[0::2], points[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                    layout.declared = int(text.split()[1])
                elif text.startswith("BLOCKAGES "):
                    section = "blockages"
                elif text.startswith("END DESIGN"):
                    layout.complete = True
                continue

            if text.startswith("END "):
                if section == "components":
                    layout.ended = True
                section = None
                statement = ""
                continue

            statement = statement + " " + text if statement else text
            if not statement.endswith(";"):
                continue
            if section == "components":
                words = statement.split(None, 3)
                if len(words) < 3 or words[0] != "-":
                    raise ValueError("unreadable component: %s" % statement[:120])
                place = PLACEMENT.search(statement)
                if place is None:
                    layout.unplaced.append(words[1])
                else:
                    layout.components.append((words[1], words[2], int(place.group(2)),
                                              int(place.group(3)), place.group(4)))
            else:
                box = BLOCKAGE.search(statement)
                if box:
                    layout.keepouts.append(tuple(int(v) for v in box.groups()))
            statement = ""
    return layout


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def classify(name):
    """('unit', index, head) or ('flow', index, None); None if neither."""
    plain = name.replace("\\", "")
    if "." in plain:
        parts = plain.split(".")
        head = parts[0]
        if re.match(r"g_\w+\[\d+\]$", head) and len(parts) > 2:
            head = parts[0] + "." + parts[1]
        for index, pattern in UNIT_PATTERNS:
            if pattern.match(head):
                return ("unit", index, head)
        return None
    for index, pattern in FLOW_PATTERNS:
        if pattern.match(plain):
            return ("flow", index, None)
    if re.match(r"_\d+_$", plain) or "$" in plain:
        return ("unit", UNIT_KEYS.index("top"), "npd")
    return None


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
def box_of(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def measure(boxes):
    """Count, area, full box, 5 to 95 percent box and area-weighted center."""
    x1, y1, x2, y2 = boxes.T
    area = (x2 - x1) * (y2 - y1)
    cx = (x1 + x2) / 2.0
    cy = (y1 + y2) / 2.0
    low_x, high_x = np.percentile(cx, [5, 95])
    low_y, high_y = np.percentile(cy, [5, 95])
    return {
        "cells": len(boxes),
        "area": float(area.sum()),
        "box": (float(x1.min()), float(y1.min()), float(x2.max()), float(y2.max())),
        "core": (float(low_x), float(low_y), float(high_x), float(high_y)),
        "center": (float((cx * area).sum() / area.sum()), float((cy * area).sum() / area.sum())),
        "cx": cx,
        "cy": cy,
        "weights": area,
    }


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
# The klayout module's stroke font supplies the glyphs. Without it the
# picture carries color swatches only, and the printed key names them.
try:
    import klayout.db as kdb
    FONT = kdb.TextGenerator.default_generator()
except ImportError:
    kdb = None
    FONT = None

GLYPH_CACHE = {}


def text_mask(text, cap_px):
    """Coverage of a text line, rows top down, capitals cap_px high."""
    if FONT is None:
        return None
    key = (text, cap_px)
    if key not in GLYPH_CACHE:
        region = FONT.text(text, 0.001, 1.0)
        step = max(1, int(round(700.0 / cap_px)))
        columns = int(region.bbox().right / step) + 2
        rows = int(1000 / step) + 1
        raster = region.rasterize(kdb.Point(0, -200), kdb.Vector(step, step),
                                  kdb.Vector(step, step), columns, rows)
        GLYPH_CACHE[key] = np.clip(np.array(raster)[::-1] / float(step * step), 0.0, 1.0)
    return GLYPH_CACHE[key]


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def rgb(color):
    return np.array([int(color[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float64)


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255.0)

    def fill(self, c1, r1, c2, r2, color):
        self.pixels[max(r1, 0):max(r2, 0), max(c1, 0):max(c2, 0)] = color

    def frame(self, c1, r1, c2, r2, color, thickness=1, dash=0):
        for offset in range(thickness):
            top, bottom = r1 + offset, r2 - 1 - offset
            left, right = c1 + offset, c2 - 1 - offset
            columns = np.arange(left, right + 1)
            rows = np.arange(top, bottom + 1)
            if dash:
                columns = columns[(columns - left) // dash % 2 == 0]
                rows = rows[(rows - top) // dash % 2 == 0]
            for row in (top, bottom):
                self.pixels[row, columns] = color
            for column in (left, right):
                self.pixels[rows, column] = color

    def text(self, text, column, row, cap_px, color, vertical=False):
        mask = text_mask(text, cap_px)
        if mask is None:
            return
        if vertical:
            mask = np.rot90(mask)
        height, width = mask.shape
        r1, c1 = max(row, 0), max(column, 0)
        r2 = min(row + height, self.pixels.shape[0])
        c2 = min(column + width, self.pixels.shape[1])
        if r2 <= r1 or c2 <= c1:
            return
        alpha = mask[r1 - row:r2 - row, c1 - column:c2 - column, None]
        self.pixels[r1:r2, c1:c2] = self.pixels[r1:r2, c1:c2] * (1.0 - alpha) + color * alpha

    def write_png(self, path):
        image = np.clip(np.round(self.pixels), 0, 255).astype(np.uint8)
        height, width, _ = image.shape
        raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            handle.write(chunk(b"IEND", b""))


def draw(path, width, title, die, keepouts, macros, unit_boxes, flow_boxes, measures, plan):
    """Die, keep-out, macros, cells by unit, planned regions and a legend."""
    margin = 10
    scale = (width - 2 * margin) / (die[2] - die[0])
    die_rows = int(round((die[3] - die[1]) * scale))
    legend_columns = 3
    entries = [(UNITS[index][3], "%s (%d)" % (UNITS[index][2], measures[index]["cells"]))
               for index in sorted(measures)]
    entries.append((FLOW_COLOR, "Added by the flow, fill not drawn (%d)" % len(flow_boxes)))
    entries.append(("#ececf4", "SRAM macro"))
    entries.append(("#ff9090", "Keep-out"))
    if plan:
        entries.append(("#606060", "Planned region (dashed)"))
    line = 16
    legend_rows = -(-len(entries) // legend_columns)
    height = margin + die_rows + 2 * margin + line + legend_rows * line + margin
    canvas = Canvas(width, height)

    def column_of(x):
        return int(round(margin + (x - die[0]) * scale))

    def row_of(y):
        return int(round(margin + (die[3] - y) * scale))

    def cell_boxes(boxes):
        c1 = np.rint(margin + (boxes[:, 0] - die[0]) * scale).astype(int)
        c2 = np.maximum(c1 + 1, np.rint(margin + (boxes[:, 2] - die[0]) * scale).astype(int))
        r1 = np.rint(margin + (die[3] - boxes[:, 3]) * scale).astype(int)
        r2 = np.maximum(r1 + 1, np.rint(margin + (die[3] - boxes[:, 1]) * scale).astype(int))
        return zip(c1, r1, c2, r2)

    # Keep-out, hatched
    for box in keepouts:
        c1, r1, c2, r2 = column_of(box[0]), row_of(box[3]), column_of(box[2]), row_of(box[1])
        rows, columns = np.mgrid[r1:r2, c1:c2]
        hatch = (rows + columns) % 8 < 2
        canvas.pixels[r1:r2, c1:c2][hatch] = rgb("#ff9090")
        canvas.frame(c1, r1, c2, r2, rgb("#d00000"))
        canvas.text("keep-out", c1 + 6, r1 + 6, 9, rgb("#d00000"))

    # Macros
    for name, box in macros:
        c1, r1, c2, r2 = column_of(box[0]), row_of(box[3]), column_of(box[2]), row_of(box[1])
        canvas.fill(c1, r1, c2, r2, rgb("#ececf4"))
        canvas.frame(c1, r1, c2, r2, rgb("#505050"))

    # Cells, flow-added below the units, small units on top
    grey = rgb(FLOW_COLOR)
    for c1, r1, c2, r2 in cell_boxes(flow_boxes):
        canvas.pixels[r1:r2, c1:c2] = grey
    for index in sorted(unit_boxes, key=lambda unit: -len(unit_boxes[unit])):
        color = rgb(UNITS[index][3])
        for c1, r1, c2, r2 in cell_boxes(unit_boxes[index]):
            canvas.pixels[r1:r2, c1:c2] = color

    # Macro names
    for name, box in macros:
        c1, r1, c2, r2 = column_of(box[0]), row_of(box[3]), column_of(box[2]), row_of(box[1])
        label = name.split(".")[0]
        vertical = (r2 - r1) > (c2 - c1)
        mask = text_mask(label, 9)
        if mask is not None:
            height_px, width_px = mask.shape[::-1] if vertical else mask.shape
            canvas.text(label, (c1 + c2 - width_px) // 2, (r1 + r2 - height_px) // 2, 9,
                        rgb("#303030"), vertical)

    # Planned regions, names stacked where corners coincide
    corners = {}
    for key, x1, y1, x2, y2, _ in plan:
        index = UNIT_KEYS.index(key)
        c1, r1, c2, r2 = column_of(x1), row_of(y2), column_of(x2), row_of(y1)
        color = rgb(UNITS[index][3])
        canvas.frame(c1, r1, c2, r2, color, thickness=2, dash=6)
        stack = corners.get((c1, r1), 0)
        canvas.text(key, c1 + 4, r1 + 4 + 12 * stack, 8, color)
        corners[(c1, r1)] = stack + 1

    # Die outline
    canvas.frame(margin, margin, margin + int(round((die[2] - die[0]) * scale)), margin + die_rows,
                 rgb("#000000"))

    # Legend
    top = margin + die_rows + 2 * margin
    canvas.text(title, margin, top, 10, rgb("#000000"))
    top += line
    pitch = (width - 2 * margin) // legend_columns
    for number, (color, label) in enumerate(entries):
        column = margin + (number % legend_columns) * pitch
        row = top + (number // legend_columns) * line
        canvas.fill(column, row + 2, column + 14, row + 12, rgb(color))
        canvas.frame(column, row + 2, column + 14, row + 12, rgb("#404040"))
        canvas.text(label, column + 20, row + 2, 9, rgb("#000000"))

    canvas.write_png(path)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def span(low, high):
    return "%7.1f-%-7.1f" % (low, high)


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--plan", action="store_true", help="compare with the planned regions")
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--sram-lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    def fail(message):
        print("unit_map: FAIL %s" % message, file=sys.stderr)
        return 1

    # Views
    for path in (args.def_file, args.cell_lef):
        if not os.path.isfile(path):
            return fail("no file %s" % path)
    sizes = {}
    read_sizes(args.cell_lef, sizes)

    # Placement
    try:
        layout = read_def(args.def_file)
    except ValueError as error:
        return fail(str(error))
    if layout.die is None:
        return fail("no DIEAREA in %s" % args.def_file)
    if layout.declared is None or not layout.ended:
        return fail("no complete COMPONENTS section in %s" % args.def_file)
    if not layout.complete:
        return fail("%s ends before END DESIGN" % args.def_file)
    found = len(layout.components) + len(layout.unplaced)
    if found != layout.declared:
        return fail("COMPONENTS declares %d, %d read" % (layout.declared, found))
    if layout.unplaced:
        return fail("%d components have no location, such as %s"
                    % (len(layout.unplaced), layout.unplaced[0]))
    if not layout.keepouts:
        return fail("no placement blockage (keep-out) in %s" % args.def_file)
    read_seconds = time.time() - started

    for master in {component[1] for component in layout.components} - set(sizes):
        path = os.path.join(args.sram_lef_dir, master + ".lef")
        if os.path.isfile(path):
            read_sizes(path, sizes)
    missing = sorted({component[1] for component in layout.components} - set(sizes))
    if missing:
        return fail("no LEF size for %s" % " ".join(missing))

    # Cells by unit
    dbu = layout.dbu
    die = tuple(v / dbu for v in layout.die)
    keepouts = [tuple(v / dbu for v in box) for box in layout.keepouts]
    unit_lists = {}
    flow_lists = {}
    heads = {}
    macros = []
    unknown = []
    for name, master, x, y, orient in layout.components:
        box = box_of(x / dbu, y / dbu, orient, *sizes[master])
        if master.startswith("RM_"):
            macros.append((name.replace("\\", ""), box))
            continue
        kind = classify(name)
        if kind is None:
            unknown.append(name)
        elif kind[0] == "unit":
            unit_lists.setdefault(kind[1], []).append(box)
            if UNITS[kind[1]][0] in WRAPPER_UNITS:
                heads.setdefault(kind[2], []).append(box + (float(bool(FLOP.match(master))),))
        else:
            flow_lists.setdefault(kind[1], []).append(box)
    if unknown:
        return fail("%d cells fit no unit and no flow pattern, such as %s"
                    % (len(unknown), " ".join(unknown[:5])))

    unit_boxes = {index: np.array(boxes) for index, boxes in unit_lists.items()}
    measures = {index: measure(boxes) for index, boxes in unit_boxes.items()}
    drawn = [np.array(boxes) for index, boxes in flow_lists.items() if FLOW_KINDS[index][2]]
    flow_boxes = np.concatenate(drawn) if drawn else np.zeros((0, 4))

    plan = PLAN if args.plan else []
    for key, *_ in plan:
        if UNIT_KEYS.index(key) not in measures:
            return fail("planned unit %s has no cells in %s" % (key, args.def_file))

    # Units
    print("Units of %s" % args.def_file)
    print("die %.2f x %.2f um, %d components, %d SRAM macros"
          % (die[2] - die[0], die[3] - die[1], layout.declared, len(macros)))
    print()
    header = "%-26s %7s %10s  %-15s  %-15s  %-15s  %-15s  %-15s  %s" % (
        "unit", "cells", "area um2", "box x", "box y", "90% x", "90% y", "center", "color")
    print(header)
    print("-" * len(header))
    total_cells, total_area = 0, 0.0
    for index in sorted(measures):
        row = measures[index]
        box, core = row["box"], row["core"]
        print("%-26s %7d %10.0f  %s  %s  %s  %s  %7.1f %7.1f  %s" % (
            UNITS[index][2], row["cells"], row["area"], span(box[0], box[2]), span(box[1], box[3]),
            span(core[0], core[2]), span(core[1], core[3]), row["center"][0], row["center"][1],
            UNITS[index][3]))
        total_cells += row["cells"]
        total_area += row["area"]
    print("-" * len(header))
    print("%-26s %7d %10.0f" % ("units", total_cells, total_area))
    print()

    # Flow-added cells
    header = "%-26s %7s %10s  %s" % ("added by the flow", "cells", "area um2", "drawn")
    print(header)
    print("-" * len(header))
    for index, (kind, _, shown) in enumerate(FLOW_KINDS):
        boxes = np.array(flow_lists.get(index, np.zeros((0, 4))))
        area = float(((boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])).sum()) if len(boxes) else 0.0
        print("%-26s %7d %10.0f  %s" % (kind, len(boxes), area, ("gray %s" % FLOW_COLOR) if shown else "no"))
    print()

    # Macros and keep-out
    header = "%-26s %-35s" % ("macro", "box um")
    print(header)
    print("-" * len(header))
    for name, box in sorted(macros):
        print("%-26s %8.2f %8.2f %8.2f %8.2f" % ((name.split(".")[0],) + box))
    for box in keepouts:
        print("%-26s %8.2f %8.2f %8.2f %8.2f" % (("keep-out",) + box))
    print()

    # Plan
    if plan:
        print("Planned regions (design plan, section 7.4)")
        print()
        header = "%-26s %-31s %-15s  %-15s  %8s  %7s  %6s  %s" % (
            "unit", "planned box x1 y1 x2 y2", "planned center", "center", "distance", "to box",
            "inside", "place in the plan")
        print(header)
        print("-" * len(header))
        for key, x1, y1, x2, y2, place in plan:
            index = UNIT_KEYS.index(key)
            row = measures[index]
            planned = ((x1 + x2) / 2.0, (y1 + y2) / 2.0)
            actual = row["center"]
            inside = ((row["cx"] >= x1) & (row["cx"] <= x2) & (row["cy"] >= y1) & (row["cy"] <= y2))
            share = 100.0 * row["weights"][inside].sum() / row["weights"].sum()
            print("%-26s %7.0f %7.0f %7.0f %7.0f %7.1f %7.1f  %7.1f %7.1f  %8.1f  %7.1f  %5.1f%%  %s" % (
                UNITS[index][2], x1, y1, x2, y2, planned[0], planned[1], actual[0], actual[1],
                math.hypot(actual[0] - planned[0], actual[1] - planned[1]),
                distance_to_box(actual[0], actual[1], (x1, y1, x2, y2)), share, place))
        unplanned = [UNITS[index][2] for index in sorted(measures)
                     if UNITS[index][0] not in [row[0] for row in plan]]
        print("not placed by section 7.4: %s" % ", ".join(unplanned))
        print("inside: share of the unit's cell area with its cell centers in the planned box")
        print()

        # Read data registered at the macro pins, design plan section 4
        header = "%-26s %7s %7s  %-15s  %10s %10s  %10s" % (
            "bank wrapper (section 4)", "cells", "flops", "center", "flop med", "flop max",
            "cells 95%")
        print(header)
        print("-" * len(header))
        macro_of = {name.split(".")[0]: box for name, box in macros}
        for head in sorted(heads):
            if head not in macro_of:
                return fail("wrapper %s has no macro" % head)
            cells = np.array(heads[head])
            flops = cells[:, 4] > 0
            if not flops.any():
                return fail("wrapper %s has no read data flop" % head)
            cx = (cells[:, 0] + cells[:, 2]) / 2.0
            cy = (cells[:, 1] + cells[:, 3]) / 2.0
            gaps = np.array([distance_to_box(x, y, macro_of[head]) for x, y in zip(cx, cy)])
            print("%-26s %7d %7d  %7.1f %7.1f  %10.1f %10.1f  %10.1f" % (
                head, len(cells), flops.sum(), cx.mean(), cy.mean(), float(np.median(gaps[flops])),
                float(gaps[flops].max()), float(np.percentile(gaps, 95))))
        print("distances in um from the cell center to the macro outline")
        print()

    # Picture
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    title = "%s: cells by unit" % args.def_file
    draw(args.png, args.width, title, die, keepouts, macros, unit_boxes, flow_boxes, measures, plan)
    if FONT is None:
        print("unit_map: no klayout module, so the picture has no text; the colors are listed above")
    print("picture %s" % args.png)
    print("read %.1f s, total %.1f s" % (read_seconds, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
