#!/usr/bin/env python3
# ============================================================================
# change_map.py
# Picture of the wires a metal-only change routed
# ============================================================================
"""Draw the nets that a metal-only change routed again, over the die.

Reads the final DEF, the list of touched nets that the change stage writes
and its list of spare cells used. Macros are drawn grey, every spare cell
light and the used ones red, and the touched nets' wires by layer. A net of
the list that is missing from the DEF, a used cell without a place, or a DEF
cut off before END DESIGN is a fault, and the exit status is then 1.
"""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map  # noqa: E402

LAYER_COLORS = {
    "Metal1": "#7f7f7f",
    "Metal2": "#1f5fd0",
    "Metal3": "#1a9a3a",
    "Metal4": "#d07a00",
    "Metal5": "#9a2fb0",
    "TopMetal1": "#000000",
}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wires(path, names):
    """Wire segments (layer, x1, y1, x2, y2) of the named nets, in DEF units."""
    wires = {name: [] for name in names}
    section = False
    statement = ""
    ended = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                if text.startswith("NETS "):
                    section = True
                elif text.startswith("END DESIGN"):
                    ended = True
                continue
            if text.startswith("END NETS"):
                section = False
                continue
            statement = statement + " " + text if statement else text
            if not statement.endswith(";"):
                continue
            name = statement.split()[1].replace("\\", "")
            if name in wires:
                for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                    words = part.split()
                    layer = words[0] if words else ""
                    points = []
                    for x, y in POINT.findall(part):
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        wires[name].append((layer, x1, y1, x2, y2))
            statement = ""
    return wires, ended


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("nets", help="touched nets, one a line")
    parser.add_argument("used", help="spare cells used (instance, master, use)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--sram-lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    args = parser.parse_args()

    def fail(message):
        print("change_map: FAIL %s" % message, file=sys.stderr)
        return 1

    for path in (args.def_file, args.nets, args.used, args.cell_lef):
        if not os.path.isfile(path):
            return fail("no file %s" % path)
    names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    used = [line.split("\t")[0] for line in open(args.used).read().splitlines()[1:] if line.strip()]
    if not names or not used:
        return fail("no touched net or no used cell listed")

    layout = unit_map.read_def(args.def_file)
    wires, ended = read_wires(args.def_file, names)
    if not (layout.complete and ended and layout.die):
        return fail("%s ends before END DESIGN" % args.def_file)
    unrouted = [name for name, segments in wires.items() if not segments]
    if unrouted:
        return fail("%d touched nets have no wire in the DEF, such as %s" % (len(unrouted), unrouted[0]))

    sizes = {}
    unit_map.read_sizes(args.cell_lef, sizes)
    for master in {component[1] for component in layout.components if component[1].startswith("RM_")}:
        unit_map.read_sizes(os.path.join(args.sram_lef_dir, master + ".lef"), sizes)

    dbu = layout.dbu
    x0, y0, x1, y1 = (value / dbu for value in layout.die)
    scale = (args.width - 20) / (x1 - x0)
    height = int((y1 - y0) * scale) + 20
    canvas = unit_map.Canvas(args.width, height)

    def pixel(x, y):
        return int(10 + (x - x0) * scale), int(height - 10 - (y - y0) * scale)

    def fill(box, color, grow=0):
        c1, r2 = pixel(box[0], box[1])
        c2, r1 = pixel(box[2], box[3])
        canvas.fill(c1 - grow, r1 - grow, max(c2, c1 + 1) + grow, max(r2, r1 + 1) + grow, unit_map.rgb(color))

    canvas.frame(10, 10, args.width - 10, height - 10, unit_map.rgb("#000000"))
    places = {}
    for name, master, x, y, orient in layout.components:
        name = name.replace("\\", "")
        if master in sizes and (master.startswith("RM_") or name.startswith("spare_")):
            box = unit_map.box_of(x / dbu, y / dbu, orient, *sizes[master])
            places[name] = box
            fill(box, "#d8d8d8" if master.startswith("RM_") else "#f0b0b0", 0 if master.startswith("RM_") else 1)
    missing = [name for name in used if name not in places]
    if missing:
        return fail("%d used cells have no place, such as %s" % (len(missing), missing[0]))

    for segments in wires.values():
        for layer, sx1, sy1, sx2, sy2 in segments:
            box = (min(sx1, sx2) / dbu, min(sy1, sy2) / dbu, max(sx1, sx2) / dbu, max(sy1, sy2) / dbu)
            fill(box, LAYER_COLORS.get(layer, "#000000"), 1)
    for name in used:
        fill(places[name], "#d00000", 3)

    row = 14
    for layer in sorted({segment[0] for segments in wires.values() for segment in segments}):
        canvas.fill(16, row, 30, row + 10, unit_map.rgb(LAYER_COLORS.get(layer, "#000000")))
        canvas.text(layer, 34, row, 10, unit_map.rgb("#000000"))
        row += 14
    canvas.fill(16, row, 30, row + 10, unit_map.rgb("#d00000"))
    canvas.text("spare cell used", 34, row, 10, unit_map.rgb("#000000"))
    canvas.write_png(args.png)
    length = sum(abs(s[3] - s[1]) + abs(s[4] - s[2]) for segments in wires.values() for s in segments) / dbu
    print("change_map: %d nets, %.0f um of wire, %d spare cells used" % (len(names), length, len(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
