#!/usr/bin/env python3
# ============================================================================
# synth_units.py
# Cell counts and area of a netlist by unit
# ============================================================================
"""Count the cells of a flat netlist by the instance path of their unit.

The netlist must carry the unit's path in each cell name (u_lane.x, or
g_lane[1].u_lane._12_), as the synthesis step writes it.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
AREA = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*?\barea\s*:\s*([\d.]+)", re.S)


def read_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            for name, area in AREA.findall(handle.read()):
                areas.setdefault(name, float(area))
    return areas


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def kind_of(cell):
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_s?dfrbpq?_", cell):
        return "flop"
    if cell.startswith("sg13g2_buf_"):
        return "buffer"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    areas = read_areas(args.lib)
    text = open(args.netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]

    units = {}
    missing = set()
    for cell, name in CELL.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        if cell not in areas:
            missing.add(cell)
            continue
        row = units.setdefault(unit_of(name), {"cells": 0, "logic": 0, "flops": 0,
                                               "macros": 0, "area": 0.0})
        kind = kind_of(cell)
        row["cells"] += 1
        row["area"] += areas[cell]
        if kind not in ("buffer", "tie"):
            row["logic"] += 1
        if kind == "flop":
            row["flops"] += 1
        if kind == "macro":
            row["macros"] += 1

    if missing:
        print("no Liberty area for: %s" % " ".join(sorted(missing)))
        return 1

    header = "%-22s %8s %8s %7s %7s %13s" % ("unit", "cells", "logic", "flops", "macros", "area um2")
    print(header)
    print("-" * len(header))
    total = {"cells": 0, "logic": 0, "flops": 0, "macros": 0, "area": 0.0}
    for name in sorted(units, key=lambda unit: -units[unit]["area"]):
        row = units[name]
        print("%-22s %8d %8d %7d %7d %13.1f" % (name, row["cells"], row["logic"], row["flops"],
                                               row["macros"], row["area"]))
        for key in total:
            total[key] += row[key]
    print("-" * len(header))
    print("%-22s %8d %8d %7d %7d %13.1f" % ("total", total["cells"], total["logic"], total["flops"],
                                           total["macros"], total["area"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
