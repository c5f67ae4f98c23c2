#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Power by unit and class from an instance table
# ============================================================================
"""Power of npd by unit and class from an instance table."""

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Rows in data-flow order. A bank wrapper's macro and its read registers
# (every other cell of the wrapper) are rows of their own.
UNITS = [
    "u_replay_in",
    "u_combiner",
    "u_beam_transform",
    "u_corner_turn",
    "u_sequencer",
    "u_hop_gen",
    "u_lane",
    "u_timing_search",
    "u_report",
    "u_regs",
    "u_mbist",
    "memory collars",
    "bgbuf macros",
    "bgbuf read registers",
    "accbank macros",
    "accbank read registers",
    "clock tree buffers",
    "clock gates",
    "scan lockups",
    "others",
]
PLAIN_UNITS = {"u_replay_in", "u_combiner", "u_beam_transform", "u_corner_turn", "u_sequencer",
               "u_hop_gen", "u_timing_search", "u_report", "u_regs", "u_mbist"}

# Cells by the kit's names
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
LATCH = re.compile(r"sg13g2_dllrq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")

# The tree builder names its buffers clkbuf_ after the net that they drive
# (clkbuf_leaf_12_clk_core, clkbuf_2_0_0_u_timing_search__00001_). The clock
# script's early SRAM clock and clk_cfg delay chain add buffers of their own
# names at the roots.
TREE_BUFFER = re.compile(r"clkbuf_\w+$")
ROOT_BUFFER = re.compile(r"(sram_clock_root|sram_clock_delay_\d+|clk_cfg_delay_\d+)$")
LOCKUP = re.compile(r"scan_lockup_\d+$")

# Branch that a tree buffer drives, from the net in its name
GATED_BRANCHES = [
    ("u_timing_search", re.compile(r"u_timing_search")),
    ("u_corner_turn", re.compile(r"u_corner_turn")),
    ("u_lane", re.compile(r"g_lane_\d+__u_lane")),
    ("u_beam_transform", re.compile(r"u_beam_transform")),
]

CLASSES = ("flops", "clock network", "logic", "SRAM macros")


def unit_of(name, cell):
    """Unit row of an instance."""
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if TREE_BUFFER.match(name) or ROOT_BUFFER.match(name):
        return "clock tree buffers"
    if LOCKUP.match(name):
        return "scan lockups"
    head = name.split(".")[0] if "." in name else None
    if head is None:
        return "others"
    if head in PLAIN_UNITS:
        return head
    if re.match(r"g_lane\[\d+\]$", head) and name.split(".")[1] == "u_lane":
        return "u_lane"
    bank = re.match(r"u_(bgbuf|accbank)_\w+$", head)
    if bank and name.split(".")[1].startswith("u_collar"):
        return "memory collars"
    if bank:
        kind = "macros" if MACRO.match(cell) else "read registers"
        return "%s %s" % (bank.group(1), kind)
    return "others"


def class_of(unit, cell):
    if MACRO.match(cell):
        return "SRAM macros"
    if unit in ("clock tree buffers", "clock gates"):
        return "clock network"
    if FLOP.match(cell) or LATCH.match(cell):
        return "flops"
    return "logic"


def branch_of(name):
    """Unit whose gate drives the branch of a tree buffer, else None."""
    for unit, pattern in GATED_BRANCHES:
        if pattern.search(name):
            return unit
    return None


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit("power_table: %s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit("power_table: %s line %d: %d fields" % (path, number, len(fields)))
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise SystemExit("power_table: %s line %d: unreadable figure" % (path, number))
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise SystemExit("power_table: %s line %d: parts do not add up" % (path, number))
            rows.append({"name": fields[0].replace("\\", ""), "cell": fields[1], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise SystemExit("power_table: %s has no rows" % path)
    return rows


def tally(rows):
    """Units, classes (dynamic, with leakage apart) and tree buffers by branch, in W."""
    units = {unit: {"total": 0.0, "dynamic": 0.0, "leakage": 0.0, "flops": 0, "flop_w": 0.0,
                    "logic_w": 0.0, "cells": 0} for unit in UNITS}
    classes = dict.fromkeys(CLASSES + ("leakage",), 0.0)
    classes_with_leakage = dict.fromkeys(CLASSES, 0.0)
    branches = {}
    for row in rows:
        unit = unit_of(row["name"], row["cell"])
        kind = class_of(unit, row["cell"])
        dynamic = row["internal"] + row["switching"]
        entry = units[unit]
        entry["total"] += row["total"]
        entry["dynamic"] += dynamic
        entry["leakage"] += row["leakage"]
        entry["cells"] += 1
        if FLOP.match(row["cell"]):
            entry["flops"] += 1
        if kind == "flops":
            entry["flop_w"] += row["total"]
        elif kind == "logic":
            entry["logic_w"] += row["total"]
        classes[kind] += dynamic
        classes["leakage"] += row["leakage"]
        classes_with_leakage[kind] += row["total"]
        if unit == "clock tree buffers":
            branch = branch_of(row["name"]) or "free"
            branches[branch] = branches.get(branch, 0.0) + row["total"]
    return units, classes, {"with_leakage": classes_with_leakage, "branches": branches}


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
def rst(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    text = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                              for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    text.append(line)
    return "\n".join(text)


def milliwatt(value):
    return "%.2f" % (value * 1e3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="instance table (instances.tsv)")
    parser.add_argument("--report", help="sign-off report.json; its total must agree within 0.01 mW")
    args = parser.parse_args()

    rows = read_table(args.table)
    units, classes, extra = tally(rows)
    total = sum(row["total"] for row in rows)
    flops = sum(entry["flops"] for entry in units.values())
    branches = extra["branches"]

    # By unit
    print("Power by unit, mW")
    print()
    table = []
    for unit in UNITS:
        entry = units[unit]
        if entry["cells"] == 0:
            continue
        gated = branches.get(unit, 0.0)
        plain = unit not in ("bgbuf macros", "accbank macros", "clock tree buffers", "clock gates")
        table.append([unit, entry["cells"], entry["flops"] or "",
                      milliwatt(entry["flop_w"]) if plain else "",
                      milliwatt(entry["logic_w"]) if plain else "", milliwatt(entry["total"]),
                      milliwatt(gated) if gated else "", milliwatt(entry["total"] + gated)])
    table.append(["total", len(rows), flops, "", "", milliwatt(total), "", ""])
    print(rst(["unit", "cells", "flops", "flops mW", "logic mW", "total mW", "branch buffers",
               "with branch"], table))
    print()
    print("Tree buffers by branch, mW")
    print()
    print(rst(["branch", "mW"], [[branch, milliwatt(value)] for branch, value in
                                 sorted(branches.items(), key=lambda item: -item[1])]))
    print()

    # By class
    print("Power by class, mW")
    print()
    with_leakage = extra["with_leakage"]
    figures = {}
    if args.report:
        figures = json.load(open(args.report))["figures"]
    keys = {"flops": "sequential_power_mw", "clock network": "clock_power_mw",
            "logic": "combinational_power_mw", "SRAM macros": "macro_power_mw"}
    table = []
    for kind in CLASSES:
        row = [kind, milliwatt(classes[kind]), milliwatt(with_leakage[kind])]
        if figures:
            row += ["%.2f" % figures[keys[kind]], "%+.3f" % (with_leakage[kind] * 1e3 - figures[keys[kind]])]
        table.append(row)
    leakage_row = ["leakage", milliwatt(classes["leakage"]), ""]
    total_row = ["total", milliwatt(total), milliwatt(total)]
    if figures:
        leakage_row += ["%.2f" % figures["leakage_power_mw"],
                        "%+.3f" % (classes["leakage"] * 1e3 - figures["leakage_power_mw"])]
        total_row += ["%.2f" % figures["power_mw"], "%+.3f" % (total * 1e3 - figures["power_mw"])]
    table += [leakage_row, total_row]
    header = ["class", "dynamic mW", "with leakage mW"]
    if figures:
        header += ["sign-off mW", "difference"]
    print(rst(header, table))
    print()
    print("flops %d, of which %d scan flops" % (flops, sum(1 for row in rows if row["cell"].startswith("sg13g2_sdfrbpq"))))

    if figures and abs(total * 1e3 - figures["power_mw"]) > 0.01:
        print("power_table: FAIL total %.3f mW against the report's %.3f mW" % (total * 1e3, figures["power_mw"]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
