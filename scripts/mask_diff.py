#!/usr/bin/env python3
# ============================================================================
# mask_diff.py
# GDS layers that differ between two layouts
# ============================================================================
"""List the GDS layers whose shapes or placements differ between two layouts.

Cells are matched by name under the top cell. A shape counts on its own
layer. A placement (an instance of a cell, with its transformation and
array) that is only in one layout counts once on every layer that its cell
holds anywhere below it, since moving it changes each of those masks.
"""

import argparse
import collections
import os
import shutil
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
COLUMNS = ["Layer", "Name", "Shapes removed", "Shapes added", "Placements removed", "Placements added"]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------
def read_layer_names(path):
    if not os.path.isfile(path):
        raise Failure("no layer properties file %s" % path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure("cannot parse %s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        number, _, datatype = source.strip().split("@")[0].partition("/")
        if number.isdigit() and datatype.isdigit():
            names.setdefault((int(number), int(datatype)), name.strip())
    if not names:
        raise Failure("no layer of %s has a name and a GDS number" % path)
    return names


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path):
    if not os.path.exists(path):
        raise Failure("no such file %s" % path)
    try:
        with open(path, "rb") as source:
            header = source.read(len(GDS_HEADER))
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    if header != GDS_HEADER:
        raise Failure("%s is not a GDS file" % path)

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    return layout


def find_top(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Failure("no cell %s in %s" % (name, path))
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure("%s has %d top cells, name one with --top" % (path, len(tops)))
    return tops[0]


class Side:
    """One layout's cells under the top, its layers and the layers each cell holds."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = read_layout(path)
        self.top = find_top(self.layout, path, top_name)
        self.cells = {self.top.name: self.top}
        for index in self.top.called_cells():
            cell = self.layout.cell(index)
            self.cells[cell.name] = cell
        self.outside = self.layout.cells() - len(self.cells)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.held = {}
        for name, cell in self.cells.items():
            self.held[name] = [key for key, index in self.layers.items() if not cell.bbox(index).empty()]

    def shapes(self, cell, key):
        if cell is None or key not in self.layers:
            return collections.Counter()
        return collections.Counter(map(shape_key, cell.shapes(self.layers[key]).each()))

    def placements(self, cell):
        if cell is None:
            return collections.Counter()
        return collections.Counter(instance_key(self.layout, instance) for instance in cell.each_inst())


# Boxes and polygons compare as normalized polygons, so that the writer's
# choice between BOX and BOUNDARY records is no difference. Properties are
# left out because no mask carries them.
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return "text %s size %d font %d align %d %d" % (text, text.size, text.font, text.halign, text.valign)
    if shape.is_path():
        return "path %s" % shape.path
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return "polygon %s" % shape.polygon
    return "%s %s" % (shape.type(), shape)


def instance_key(layout, instance):
    name = layout.cell(instance.cell_index).name
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        return (name, trans, str(instance.a), str(instance.b), instance.na, instance.nb)
    return (name, trans)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(base, changed):
    if abs(base.layout.dbu - changed.layout.dbu) > 1e-12:
        raise Failure("database units differ (%g and %g um)" % (base.layout.dbu, changed.layout.dbu))

    tally = collections.defaultdict(lambda: [0, 0, 0, 0])
    figures = collections.Counter()
    keys = sorted(set(base.layers) | set(changed.layers))
    for name in sorted(set(base.cells) | set(changed.cells)):
        base_cell = base.cells.get(name)
        changed_cell = changed.cells.get(name)

        # Shapes
        for key in keys:
            before = base.shapes(base_cell, key)
            after = changed.shapes(changed_cell, key)
            figures["shapes"] += sum(before.values()) + sum(after.values())
            tally[key][0] += sum((before - after).values())
            tally[key][1] += sum((after - before).values())

        # Placements
        before = base.placements(base_cell)
        after = changed.placements(changed_cell)
        figures["placements"] += sum(before.values()) + sum(after.values())
        for side, only, column in ((base, before - after, 2), (changed, after - before, 3)):
            for instance, count in only.items():
                held = side.held.get(instance[0], [])
                if not held:
                    figures["empty placements"] += count
                for key in held:
                    tally[key][column] += count

    rows = [(key, counts) for key, counts in sorted(tally.items()) if any(counts)]
    return rows, figures


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table_rows(rows, names):
    return [["%d/%d" % key, names.get(key, "unknown")] + [str(count) for count in counts]
            for key, counts in rows]


def plain_table(rows):
    widths = [max(len(line[index]) for line in [COLUMNS] + rows) for index in range(len(COLUMNS))]
    return ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip()
            for line in [COLUMNS] + rows]


def rst_table(rows, base_path, changed_path):
    out = [".. Generated by scripts/mask_diff.py from %s (base) and %s (changed); do not edit."
           % (base_path, changed_path), ""]
    if not rows:
        return out + ["No GDS layer differs from the base layout.", ""]
    widths = [max(len(line[index]) for line in [COLUMNS] + rows) for index in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    out += [rule, "  ".join(head.ljust(width) for head, width in zip(COLUMNS, widths)).rstrip(), rule]
    out += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return out + [rule, ""]


def run(args):
    start = time.time()
    names = read_layer_names(os.path.join(args.kit, "sg13g2.lyp"))
    base = Side(args.base, args.top)
    changed = Side(args.changed, args.top or base.top.name)
    loaded = time.time()
    rows, figures = compare(base, changed)
    lines = table_rows(rows, names)

    if lines:
        print("\n".join(plain_table(lines)))
    if args.out:
        try:
            with open(args.out, "w") as target:
                target.write("\n".join(rst_table(lines, args.base, args.changed)))
        except OSError as error:
            raise Failure("cannot write %s: %s" % (args.out, error.strerror))
    print("mask_diff: %s between %s and %s" % (
        "%d layer%s differ%s" % (len(lines), "s" * (len(lines) != 1), "s" * (len(lines) == 1)) if lines
        else "no layer differs", args.base, args.changed))
    print("mask_diff: %d and %d cells under %s, %d shapes and %d placements compared, "
          "read in %.1f s, compared in %.1f s"
          % (len(base.cells), len(changed.cells), base.top.name, figures["shapes"], figures["placements"],
             loaded - start, time.time() - loaded))
    if base.outside or changed.outside:
        print("mask_diff: %d and %d cells outside the top cell were not compared" % (base.outside, changed.outside))
    if figures["empty placements"]:
        print("mask_diff: %d placements of cells without shapes differ" % figures["empty placements"])
    if args.allow is not None:
        allowed = set(name for name in args.allow.split(",") if name)
        outside = [line[1] if line[1] != "unknown" else line[0] for line in lines
                   if line[1].split(".")[0] not in allowed]
        if outside:
            print("mask_diff: %d layer%s outside %s differ%s: %s" % (
                len(outside), "s" * (len(outside) != 1), ", ".join(sorted(allowed)),
                "s" * (len(outside) == 1), ", ".join(outside)))
            return 1
    return 0


# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------
def fault_test(args):
    """Run the script on damaged inputs; True when every case behaves."""
    folder = args.fault_dir or tempfile.mkdtemp(prefix="mask_diff.")
    os.makedirs(folder, exist_ok=True)
    source = args.base
    if not os.path.isfile(source):
        print("FAIL  no layout %s to damage" % source)
        return False
    names = read_layer_names(os.path.join(args.kit, "sg13g2.lyp"))
    numbers = {name: key for key, name in names.items()}
    moved_layer = numbers.get("Metal2.drawing")
    if moved_layer is None:
        print("FAIL  the kit names no Metal2.drawing layer")
        return False

    # Damaged copies
    missing = os.path.join(folder, "missing.gds")
    if os.path.exists(missing):
        os.remove(missing)
    truncated = os.path.join(folder, "truncated.gds")
    with open(source, "rb") as original, open(truncated, "wb") as target:
        data = original.read()
        target.write(data[:len(data) // 2])
    del data
    # An OASIS file that the layout reader would take without complaint
    foreign = os.path.join(folder, "foreign.gds")
    layout = db.Layout()
    layout.create_cell(args.top or "npd").shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 480, 480))
    options = db.SaveLayoutOptions()
    options.format = "OASIS"
    layout.write(foreign, options)

    # One Metal2 shape of the top cell 0.48 um north
    moved = os.path.join(folder, "moved.gds")
    layout = db.Layout()
    layout.read(source)
    top = find_top(layout, source, args.top)
    index = layout.find_layer(*moved_layer)
    shape = next(iter(top.shapes(index).each()), None) if index is not None else None
    if shape is None:
        print("FAIL  %s has no Metal2 shape in %s to move" % (source, top.name))
        return False
    shape.transform(db.Trans(db.Vector(0, 480)))
    layout.write(moved)
    del layout

    script = os.path.abspath(__file__)
    top_options = ["--top", args.top] if args.top else []
    kit_options = ["--kit", args.kit]
    cases = [
        ("missing file",      [missing, source] + top_options,         False, None),
        ("truncated GDS",     [source, truncated] + top_options,       False, None),
        ("not a GDS file",    [foreign, source] + top_options,         False, None),
        ("missing top cell",  [source, source, "--top", "no_such_cell"], False, None),
        ("identical layouts", [source, source] + top_options,          True,  []),
        ("one Metal2 shape moved", [source, moved] + top_options,      True,
         [["%d/%d" % moved_layer, "Metal2.drawing", "1", "1", "0", "0"]]),
    ]
    behaved = 0
    for name, arguments, should_pass, expected in cases:
        began = time.time()
        result = subprocess.run([sys.executable, script] + arguments + kit_options,
                                capture_output=True, text=True)
        errors = [line for line in result.stderr.splitlines() if line.strip()]
        if should_pass:
            rows = [line.split(None, 1) for line in result.stdout.splitlines()
                    if line[:1].isdigit() and "/" in line.split()[0]]
            found = [[row[0]] + row[1].split() for row in rows]
            good = result.returncode == 0 and found == expected
            detail = "exit %d, %d rows: %s" % (result.returncode, len(found),
                                               "; ".join(" ".join(row) for row in found) or "none")
        else:
            good = result.returncode != 0 and len(errors) == 1 and errors[0].startswith("mask_diff:")
            detail = "exit %d, %s" % (result.returncode, errors[0] if len(errors) == 1
                                      else "%d lines on stderr" % len(errors))
        behaved += good
        print("%s  %-24s %s (%.1f s)" % ("ok  " if good else "FAIL", name, detail, time.time() - began))
        if not good and result.stderr and len(errors) != 1:
            print("\n".join("      " + line for line in errors[-5:]))

    if not args.fault_dir:
        shutil.rmtree(folder, ignore_errors=True)
    print("%d of %d cases behave" % (behaved, len(cases)))
    return behaved == len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", metavar="BASE.gds")
    parser.add_argument("changed", metavar="CHANGED.gds", nargs="?")
    parser.add_argument("--top", help="top cell (default: the base layout's only top cell)")
    parser.add_argument("--out", metavar="FILE", help="also write the table as reStructuredText")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2",
                                                      "libs.tech", "klayout", "tech"),
                        help="the kit's KLayout technology folder")
    parser.add_argument("--allow", metavar="LAYERS",
                        help="comma-separated layer names (Metal1, Via1, ...) that may differ; "
                             "any other that differs fails the run")
    parser.add_argument("--fault-test", action="store_true",
                        help="run the script on damaged copies of BASE.gds and check each outcome")
    parser.add_argument("--fault-dir", help="keep the damaged copies in this folder")
    args = parser.parse_args()

    try:
        if args.fault_test:
            return 0 if fault_test(args) else 1
        if not args.changed:
            raise Failure("no changed layout given")
        return run(args)
    except Failure as fault:
        print("mask_diff: %s" % fault, file=sys.stderr)
        return 1
    except (RuntimeError, MemoryError) as error:
        print("mask_diff: %s" % str(error).splitlines()[0], file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
