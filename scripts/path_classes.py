#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Setup slack of a layout by path class
# ============================================================================
import argparse
import re
import sys

CLASSES = ["bank reads", "transform", "ports", "clock gates", "self-test", "others"]
# A class that only a later release has is left out of the table where no
# path belongs to it
OPTIONAL = {"self-test"}
SELF_TEST = re.compile(r"^u_mbist\.|\.u_collar\.|u_macro/[AB]_BIST_")
LINE = re.compile(r"^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)$")


def path_class(start, end):
    if end.endswith("/GATE") or "u_clock_gate" in end:
        return "clock gates"
    if "/" not in start or "/" not in end:
        return "ports"
    if re.search(r"u_macro/[AB]_DOUT", start):
        return "bank reads"
    if start.startswith("u_beam_transform.") or end.startswith("u_beam_transform."):
        return "transform"
    if SELF_TEST.search(start) or SELF_TEST.search(end):
        return "self-test"
    return "others"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="endpoint summary of one stage")
    parser.add_argument("--margin", type=float, default=0.5, help="slack counted as near, ns")
    parser.add_argument("--gates", action="store_true", help="also list every clock gate's enable path")
    args = parser.parse_args()

    # Every line after the table's rule must parse
    rows = {name: [] for name in CLASSES}
    body = False
    with open(args.report) as report:
        for number, text in enumerate(report, 1):
            text = text.rstrip("\n")
            if text.startswith("-----"):
                body = True
                continue
            if not body or not text.strip():
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"path_classes: line {number} not understood: {text[:80]}")
            start, end, slack = match.group(1), match.group(2), float(match.group(3))
            # Reset releases are recovery paths, but a gate that opens in
            # reset takes the synchronized reset into its enable
            if start.startswith("u_reset_sync") and not end.endswith("/GATE"):
                continue
            rows[path_class(start, end)].append((slack, start, end))
    if not any(rows.values()):
        sys.exit("path_classes: no endpoint in the report")

    print(f"{'class':<12} {'endpoints':>9} {'worst ns':>9} {'failing':>8} {'within ' + str(args.margin):>11}  worst path")
    for name in CLASSES:
        paths = sorted(rows[name])
        if not paths and name in OPTIONAL:
            continue
        if not paths:
            print(f"{name:<12} {0:>9} {'n/a':>9} {0:>8} {0:>11}")
            continue
        failing = sum(1 for slack, _, _ in paths if slack < 0)
        near = sum(1 for slack, _, _ in paths if slack < args.margin)
        slack, start, end = paths[0]
        print(f"{name:<12} {len(paths):>9} {slack:>+9.3f} {failing:>8} {near:>11}  {start} -> {end}")

    if args.gates:
        print()
        print(f"{'clock gate':<40} {'slack ns':>9}  start")
        for slack, start, end in sorted(rows["clock gates"], key=lambda row: row[2]):
            print(f"{end.rsplit('/', 2)[0]:<40} {slack:>+9.3f}  {start}")


if __name__ == "__main__":
    main()
