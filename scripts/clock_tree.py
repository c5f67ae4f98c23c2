#!/usr/bin/env python3
# ============================================================================
# clock_tree.py
# Clock insertion, skew and offsets of the final layout
# ============================================================================
"""Summarize the clock sinks that the extracted timing reports wrote.

Reads REPORT/func_slow and REPORT/func_fast (clocks.tsv, sinks.tsv), prints
insertion and skew by branch and corner, the clk_cfg offset and the macro
branch's advance, and the tree's delay against the sinks' distance from the
clock pins. With --pin X,Y it also gives the farthest sink from that place.
Exit status 1 when a table is missing, short or unreadable.
"""

import argparse
import sys

import numpy as np

BRANCHES = ["clk_core", "clk_cfg", "macros", "spares"]
HEADER = ["branch", "pin", "x_um", "y_um", "arrival_ns"]


def read_sinks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit("clock_tree: %s" % error)
    if not lines or lines[0].split("\t") != HEADER:
        raise SystemExit("clock_tree: %s has no sink table" % path)
    sinks = {branch: [] for branch in BRANCHES}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in sinks:
            raise SystemExit("clock_tree: %s line %d unreadable" % (path, number))
        sinks[fields[0]].append((float(fields[2]), float(fields[3]), float(fields[4])))
    for branch in BRANCHES:
        if not sinks[branch]:
            raise SystemExit("clock_tree: %s has no %s sinks" % (path, branch))
    return {branch: np.array(rows) for branch, rows in sinks.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="folder of the final layout's reports")
    parser.add_argument("--clock-pin", default="11.04,0.5", help="x,y of clk_core in um")
    parser.add_argument("--pin", help="x,y of another clock pin place, in um")
    args = parser.parse_args()
    origin = np.array([float(v) for v in args.clock_pin.split(",")])

    print("%-5s %-9s %6s %8s %8s %8s %8s" % ("corner", "branch", "sinks", "min", "mean", "max", "skew"))
    means = {}
    for corner in ["slow", "fast"]:
        sinks = read_sinks("%s/func_%s/sinks.tsv" % (args.report, corner))
        for branch in BRANCHES:
            times = sinks[branch][:, 2]
            means[corner, branch] = times.mean()
            print("%-5s  %-9s %6d %8.3f %8.3f %8.3f %8.3f" % (
                corner, branch, len(times), times.min(), times.mean(), times.max(),
                times.max() - times.min()))
        print("%-5s  clk_cfg offset from clk_core %+.3f ns, macro branch %.3f ns ahead" % (
            corner, means[corner, "clk_cfg"] - means[corner, "clk_core"],
            means[corner, "clk_core"] - means[corner, "macros"]))

        # Delay against distance from the clock pin, by a straight-line fit
        core = sinks["clk_core"]
        distance = np.abs(core[:, 0] - origin[0]) + np.abs(core[:, 1] - origin[1])
        slope, offset = np.polyfit(distance / 1000.0, core[:, 2], 1)
        print("%-5s  clk_core sinks %.0f to %.0f um from the pin, delay %.3f ns + %.3f ns/mm" % (
            corner, distance.min(), distance.max(), offset, slope))
        if args.pin:
            place = np.array([float(v) for v in args.pin.split(",")])
            moved = np.abs(core[:, 0] - place[0]) + np.abs(core[:, 1] - place[1])
            print("%-5s  from %.0f,%.0f: farthest sink %.0f um (%+.0f%%), mean %.0f um" % (
                corner, place[0], place[1], moved.max(),
                100.0 * (moved.max() / distance.max() - 1.0), moved.mean()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
