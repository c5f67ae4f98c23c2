#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Pin order, supply straps and feed points from a DEF
# ============================================================================
"""Write the pin order of a placed or final DEF as reStructuredText tables.

The signal pins are listed one port a row, by edge and position along it,
then the supply straps and the keep-out. --feed-pitch P with --power-toml writes the [power] entries of the sign-off
configuration: the top level's TopMetal2 straps cross the block every P um
per net, VDD at P/2 + kP and VSS at P + kP, and each crossing with a
TopMetal1 strap of the same net is a feed point.
"""

import argparse
import re
import sys

EDGE_ORDER = ["west", "south", "east", "north"]
WORKLOAD = "test=workload"


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

    pins = []
    supplies = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", pins_text, re.M | re.S):
        name, net, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        use = re.search(r"USE (\w+)", body).group(1)
        origin = [int(value) / scale for value in
                  re.search(r"(?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", body).groups()]
        shapes = [(layer, [int(value) / scale for value in box]) for layer, *box in
                  re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
        if use in ("POWER", "GROUND"):
            straps = supplies.setdefault(net, [])
            for layer, (x1, y1, x2, y2) in shapes:
                straps.append((layer, origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2))
            continue
        pins.append({"name": name, "direction": direction, "x": origin[0], "y": origin[1],
                     "layer": shapes[0][0]})

    keepout = None
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        boxes = re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           blockages.group(1))
        if boxes:
            keepout = [int(value) / scale for value in boxes[0]]
    return die, pins, supplies, keepout


def edge_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"west": pin["x"] - x1, "east": x2 - pin["x"],
                 "south": pin["y"] - y1, "north": y2 - pin["y"]}
    return min(distances, key=distances.get)


def split_name(name):
    match = re.fullmatch(r"(.+?)(?:\\?\[(\d+)\\?\])?", name)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def port_rows(pins, die):
    ports = {}
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
        pin["along"] = pin["y"] if pin["edge"] in ("west", "east") else pin["x"]
        port, bit = split_name(pin["name"])
        pin["port"], pin["bit"] = port, bit
        ports.setdefault(port, []).append(pin)

    rows = []
    for port, members in ports.items():
        members.sort(key=lambda pin: pin["bit"] if pin["bit"] is not None else 0)
        edges = sorted({pin["edge"] for pin in members})
        layers = sorted({pin["layer"] for pin in members})
        width = len(members)
        label = f"{port}[{width - 1}:0]" if members[0]["bit"] is not None else port
        first, last = members[0]["along"], members[-1]["along"]
        steps = sorted({round(abs(b["along"] - a["along"]), 2) for a, b in zip(members, members[1:])})
        pitch = "" if not steps else f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f}"
        span = f"{first:.2f}" if width == 1 else f"{first:.2f} to {last:.2f}"
        rows.append((EDGE_ORDER.index(edges[0]), min(first, last),
                     [label, members[0]["direction"], "/".join(edges), ", ".join(layers), span, pitch]))
    rows.sort(key=lambda row: row[:2])
    return [row[2] for row in rows]


def strap_rows(supplies):
    rows = []
    for net, straps in sorted(supplies.items()):
        by_layer = {}
        for layer, x1, y1, x2, y2 in straps:
            by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
        for layer, boxes in sorted(by_layer.items()):
            centers = sorted({round((x1 + x2) / 2, 2) for x1, _, x2, _ in boxes})
            widths = sorted({round(x2 - x1, 2) for x1, _, x2, _ in boxes})
            steps = sorted({round(b - a, 2) for a, b in zip(centers, centers[1:])})
            bottom = min(y1 for _, y1, _, _ in boxes)
            top = max(y2 for _, _, _, y2 in boxes)
            short = [x1 for x1, _, _, y2 in boxes if y2 < top - 100]
            cut = f"{len(short)} end at {min(y2 for _, _, _, y2 in boxes):.2f}" if short else ""
            rows.append([net, layer, len(boxes), f"{centers[0]:.2f} to {centers[-1]:.2f}",
                         "/".join(f"{step:.2f}" for step in steps),
                         "/".join(f"{width:.2f}" for width in widths),
                         f"{bottom:.2f} to {top:.2f}", cut])
    return rows


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
def feed_points(supplies, die, pitch):
    points = {}
    for net, offset in (("VDD", pitch / 2), ("VSS", pitch)):
        rows = []
        y = die[1] + offset
        while y < die[3]:
            rows.append(y)
            y += pitch
        for layer, x1, y1, x2, y2 in sorted(supplies.get(net, []), key=lambda strap: strap[1]):
            for row in rows:
                if y1 <= row <= y2:
                    points.setdefault(net, []).append((layer, round((x1 + x2) / 2, 3), round(row, 3)))
        points[net] = sorted(points.get(net, []), key=lambda point: (point[2], point[1]))
    return points


def write_power(path, points, pitch, workload=WORKLOAD, window=None):
    with open(path, "w") as out:
        out.write("# Written by scripts/pin_order.py from the final DEF; do not edit.\n")
        out.write("# Feed points where the top level's TopMetal2 straps, every "
                  f"{pitch:g} um per net, cross the block's TopMetal1 straps\n")
        out.write("[power]\n")
        out.write(f'workload = "{workload}"\n')
        if window:
            out.write(f'from_ns = "{window[0]}"\n')
            out.write(f'to_ns = "{window[1]}"\n')
        for net, net_points in points.items():
            out.write(f"sources.{net} = [\n")
            for layer, x, y in net_points:
                out.write(f'  ["{layer}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--feed-pitch", type=float)
    parser.add_argument("--power-toml")
    parser.add_argument("--workload", default=WORKLOAD, help="bench run whose activity gives the power")
    parser.add_argument("--window", nargs=2, metavar=("FROM", "TO"),
                        help="figures of that run that open and close the power window")
    args = parser.parse_args()

    die, pins, supplies, keepout = read_def(args.def_file)
    if not pins:
        sys.exit(f"pin_order: no signal pins in {args.def_file}")

    print(f"Die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um, {len(pins)} signal pins.\n")
    print(rst_table(["Port", "Direction", "Edge", "Layers", "Position (um)", "Pitch (um)"],
                    port_rows(pins, die)))
    print()
    print(rst_table(["Net", "Layer", "Straps", "x (um)", "Pitch (um)", "Width (um)", "y (um)", "Short straps"],
                    strap_rows(supplies)))
    if keepout:
        print(f"\nKeep-out from ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, "
              f"{keepout[3]:.2f}) um, {keepout[2] - keepout[0]:.2f} by {keepout[3] - keepout[1]:.2f} um.")

    if args.feed_pitch:
        points = feed_points(supplies, die, args.feed_pitch)
        for net, net_points in points.items():
            rows = sorted({point[2] for point in net_points})
            print(f"\n{net}: {len(net_points)} feed points on {len(rows)} TopMetal2 straps at y = "
                  + ", ".join(f"{row:.0f}" for row in rows) + " um")
        if args.power_toml:
            write_power(args.power_toml, points, args.feed_pitch, args.workload, args.window)
    return 0


if __name__ == "__main__":
    sys.exit(main())
