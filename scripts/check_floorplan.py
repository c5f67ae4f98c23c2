#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, keep-out, pin, macro and scan checks
# ============================================================================
"""Hold the placed layout and the flow's settings to the floorplan targets.

Exit status 0 when every check passes, 1 with the reasons otherwise. With
--fault-test, copies of the placed DEF, the chain list and the settings are
broken on purpose and each copy must fail.
"""

import argparse
import contextlib
import copy
import io
import json
import math
import os
import re
import shutil
import sys
import tempfile

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
ORIENT_DEF = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
EDGE_RULES = [("replay_", "west"), ("report_", "east"), ("s_axi_", "south"),
              ("clk_", "south"), ("rst_", "south"), ("scan_", "south")]


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def settings_files(path):
    """The flow's settings, then the grade's, the outline's and the variant's that it sources."""
    paths = [path]
    for variable in ("NPD_GRADE", "NPD_OUTLINE", "NPD_VARIANT"):
        if variable in os.environ:
            paths.append(os.path.join(os.path.dirname(path), "config_%s.tcl" % os.environ[variable]))
    return paths


def tcl_word(text, start):
    """The braced, quoted or bare word at start, and whether it was braced."""
    if text.startswith("{", start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:index], True
        raise ValueError("unbalanced braces after offset %d" % start)
    if text.startswith('"', start):
        end = text.index('"', start + 1)
        return text[start + 1:end], False
    return re.compile(r"\S+").match(text, start).group(0), False


def read_settings(path):
    """Plain 'set name value' lines of the flow's settings, with substitution.

    The grade's and the outline's files are read after config.tcl when their
    variables are set, and their values replace the earlier ones, as the
    flow sources them.
    """
    values = {}
    for name in settings_files(path):
        text = open(name).read()
        for match in re.finditer(r"^set[ \t]+(\w+)[ \t]+", text, re.M):
            value, braced = tcl_word(text, match.end())
            if not braced:
                value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
                value = re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
            values[match.group(1)] = value
    if "NPD_BUILD" in os.environ:
        values["build_dir"] = os.environ["NPD_BUILD"]

    # The flow takes its macro list from design.json, beside the flow folder
    design = os.path.join(os.path.dirname(os.path.abspath(path)), "..", "design.json")
    values["sram_macros"] = " ".join(json.load(open(design))["macros"])
    return values


def words(value):
    return value.split()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Lef:
    def __init__(self):
        self.sites = {}
        self.macros = {}
        self.vias = {}

    def read(self, path):
        text = open(path).read()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)END\s+\1", text, re.M | re.S):
            shapes = []
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
                for rect in re.findall(r"RECT\s+([^;]+);", rects):
                    shapes.append((layer, tuple(float(v) for v in rect.split())))
            self.vias[name] = shapes
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            pins = []
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                for rect in re.findall(r"RECT\s+([^;]+);", pin_body):
                    pins.append(tuple(float(v) for v in rect.split()))
            self.macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "block": bool(klass and klass.group(1) == "BLOCK"),
                "pins": pins,
            }


def pin_edge(macro):
    """Edge of the unturned macro that holds all its signal pins."""
    width, height = macro["size"]
    edges = set()
    for x1, y1, x2, y2 in macro["pins"]:
        if y1 <= 0.01:
            edges.add("south")
        elif y2 >= height - 0.01:
            edges.add("north")
        elif x1 <= 0.01:
            edges.add("west")
        elif x2 >= width - 0.01:
            edges.add("east")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


# Outward normal of each edge after turning, by DEF orientation
TURN = {
    "N":  {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)},
    "FS": {"south": (0, 1), "north": (0, -1), "west": (-1, 0), "east": (1, 0)},
    "FN": {"south": (0, -1), "north": (0, 1), "west": (1, 0), "east": (-1, 0)},
    "S":  {"south": (0, 1), "north": (0, -1), "west": (1, 0), "east": (-1, 0)},
    "W":  {"south": (1, 0), "north": (-1, 0), "west": (0, -1), "east": (0, 1)},
    "E":  {"south": (-1, 0), "north": (1, 0), "west": (0, 1), "east": (0, -1)},
    "FW": {"south": (-1, 0), "north": (1, 0), "west": (0, -1), "east": (0, 1)},
    "FE": {"south": (1, 0), "north": (-1, 0), "west": (0, 1), "east": (0, -1)},
}


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.text = open(path).read()
        text = self.text
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.dbu = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = [
            (name, site, int(x) / self.dbu, int(y) / self.dbu, int(count), int(step) / self.dbu)
            for name, site, x, y, count, step in re.findall(
                r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                text, re.M)]
        self.components = []
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)((?:[^;])*);", self.section("COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components.append((name, master, status, int(x) / self.dbu, int(y) / self.dbu, orient))
            else:
                self.components.append((name, master, "UNPLACED", None, None, None))
        self.vias = self.read_vias()
        self.pins = self.read_pins()
        self.blockages = self.read_blockages()
        self.fills, self.unread_fills = self.read_fills()

    def section(self, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), self.text, re.M | re.S)
        return match.group(1) if match else ""

    def read_vias(self):
        vias = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", self.section("VIAS"), re.M | re.S):
            name, body = match.groups()
            shapes = []
            for layer, a, b in re.findall(r"\+\s*RECT\s+(\S+)\s+\(([^)]*)\)\s*\(([^)]*)\)", body):
                shapes.append((layer, tuple(int(v) / self.dbu for v in (a + " " + b).split())))
            rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*?LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?"
                             r"CUTSPACING\s+(\d+)\s+(\d+).*?ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)",
                             body, re.S)
            if rule:
                cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
                bottom, cut, top = rule.group(3), rule.group(4), rule.group(5)
                space_x, space_y = int(rule.group(6)), int(rule.group(7))
                bottom_x, bottom_y, top_x, top_y = (int(rule.group(i)) for i in range(8, 12))
                rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
                rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                width = cols * cut_x + (cols - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                offset = [0, 0, 0, 0]
                found = re.search(r"OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", body)
                if found:
                    offset = [int(v) for v in found.groups()]
                origin = re.search(r"ORIGIN\s+(-?\d+)\s+(-?\d+)", body)
                ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
                for layer, ex, ey, dx, dy in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                              (cut, 0, 0, 0, 0),
                                              (top, top_x, top_y, offset[2], offset[3])):
                    shapes.append((layer, tuple(v / self.dbu for v in (
                        ox + dx - width / 2 - ex, oy + dy - height / 2 - ey,
                        ox + dx + width / 2 + ex, oy + dy + height / 2 + ey))))
            vias[name] = shapes
        return vias

    def read_pins(self):
        pins = []
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", self.section("PINS"), re.M | re.S):
            name, net, body = match.groups()
            special = "+ SPECIAL" in body
            for port in re.split(r"\+\s+PORT", body):
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                if not place:
                    continue
                px, py = int(place.group(2)), int(place.group(3))
                for layer, a, b in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+\(([^)]*)\)\s*\(([^)]*)\)", port):
                    x1, y1 = (int(v) for v in a.split())
                    x2, y2 = (int(v) for v in b.split())
                    box = (px + min(x1, x2), py + min(y1, y2), px + max(x1, x2), py + max(y1, y2))
                    pins.append((name, special, layer, tuple(v / self.dbu for v in box)))
        return pins

    def read_blockages(self):
        found = []
        for kind, a, b in re.findall(r"-\s+(LAYER\s+\S+|PLACEMENT)[^;]*?RECT\s+\(([^)]*)\)\s*\(([^)]*)\)",
                                     self.section("BLOCKAGES")):
            x1, y1 = (int(v) for v in a.split())
            x2, y2 = (int(v) for v in b.split())
            found.append((kind.replace("LAYER", "").strip(), (x1 / self.dbu, y1 / self.dbu,
                                                                x2 / self.dbu, y2 / self.dbu)))
        return found

    def read_fills(self):
        """Fill shapes as (layer, box), and the statements that could not be read.

        A polygon counts by its bounding box, which can only make a check stricter.
        """
        found = []
        unread = []
        statement = re.compile(r"^\s*-\s+(LAYER|VIA)\s+(\S+)(.*?);", re.M | re.S)
        section = self.section("FILLS")
        if re.search(r"^FILLS\b", self.text, re.M) and not re.search(r"^END\s+FILLS\b", self.text, re.M):
            unread.append("FILLS without END FILLS")
        rest = statement.sub("", section).strip()
        if rest:
            unread.append(" ".join(rest.split())[:80])
        for match in statement.finditer(section):
            kind, name, body = match.groups()
            body = re.sub(r"\+\s*(?:MASK\s+\d+|OPC)", " ", body)
            shapes = []
            if kind == "LAYER":
                for shape, points in re.findall(r"(RECT|POLYGON)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", body):
                    values = [int(v) / self.dbu for v in re.findall(r"-?\d+", points)]
                    xs, ys = values[0::2], values[1::2]
                    if (shape == "RECT") != (len(xs) == 2) or len(xs) < 2:
                        shapes = []
                        break
                    shapes.append((name, (min(xs), min(ys), max(xs), max(ys))))
            elif name in self.vias or name in LEF.vias:
                for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                    x, y = int(x) / self.dbu, int(y) / self.dbu
                    for layer, (x1, y1, x2, y2) in self.vias.get(name) or LEF.vias[name]:
                        shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
            if shapes and not re.sub(r"RECT|POLYGON|\(\s*-?\d+\s+-?\d+\s*\)|\s", "", body):
                found.extend(shapes)
            else:
                unread.append(" ".join(match.group(0).split())[:80])
        return found, unread

    def connections(self):
        """Pins of each signal net, and the net of each instance pin."""
        nets = {}
        pin_net = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", self.section("NETS"), re.M | re.S):
            net, body = match.groups()
            head = re.split(r"\+\s*(?:USE|ROUTED|FIXED|COVER|NOSHIELD|SOURCE|WEIGHT)", body)[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[net] = members
            for inst, pin in members:
                pin_net[(inst, pin)] = net
        return nets, pin_net

    def wires(self, section, special):
        """Shapes of routed nets: (net, layer, box); vias expanded by their layers."""
        shapes = []
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", self.section(section), re.M | re.S):
            net, body = match.groups()
            for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NOSHIELD)\b|\bNEW\b", body)[1:]:
                shapes.extend((net, layer, box) for layer, box in self.route_shapes(route, special))
            for layer, a, b in re.findall(r"\+\s*RECT\s+(\S+)\s+\(([^)]*)\)\s*\(([^)]*)\)", body):
                x1, y1 = (int(v) for v in a.split())
                x2, y2 = (int(v) for v in b.split())
                shapes.append((net, layer, (x1 / self.dbu, y1 / self.dbu, x2 / self.dbu, y2 / self.dbu)))
        return shapes

    def route_shapes(self, route, special):
        tokens = re.findall(r"\(|\)|[^\s()]+", route)
        if not tokens:
            return []
        layer = tokens[0]
        index = 1
        width = 0.0
        if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index]) / self.dbu
            index += 1
        shapes = []
        points = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0]) / self.dbu
                y = last[1] if values[1] == "*" else int(values[1]) / self.dbu
                last = (x, y)
                points.append(last)
                index = end + 1
                continue
            if token == "+":
                index += 2
                continue
            # A patch is a rectangle relative to the point before it, not a point
            if token == "RECT" and last is not None and tokens[index + 1:index + 2] == ["("] \
                    and tokens.index(")", index) == index + 6:
                end = index + 6
                x1, y1, x2, y2 = (int(value) / self.dbu for value in tokens[index + 2:end])
                shapes.append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
                index = end + 1
                continue
            if token in ("RECT", "VIRTUAL", "MASK"):
                index += 1
                continue
            if last is not None and (token in self.vias or token in LEF.vias):
                for via_layer, (x1, y1, x2, y2) in self.vias.get(token) or LEF.vias.get(token, []):
                    shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            index += 1
        half = width / 2 if width else 0.1
        extend = 0.0 if special else half
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                shapes.append((layer, (x1 - half, min(y1, y2) - extend, x1 + half, max(y1, y2) + extend)))
            else:
                shapes.append((layer, (min(x1, x2) - extend, y1 - half, max(x1, x2) + extend, y1 + half)))
        return shapes


LEF = Lef()


# Shapes that only touch, within rounding of the database units, do not overlap
TOUCH = 1e-4


def overlaps(a, b):
    return (a[0] < b[2] - TOUCH and b[0] < a[2] - TOUCH
            and a[1] < b[3] - TOUCH and b[1] < a[3] - TOUCH)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def gap(a, b):
    """Distance between two boxes along the axis that parts them."""
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def box_on(axis, low, high, start, stop):
    """A box from low to high along axis and from start to stop across it."""
    return (low, start, high, stop) if axis == 0 else (start, low, stop, high)


def longest_free(start, stop, blocked):
    """Longest stretch from start to stop that no blocked span covers."""
    longest = 0.0
    reach = start
    for low, high in sorted(blocked):
        if low > reach:
            longest = max(longest, min(low, stop) - reach)
        reach = max(reach, high)
    return max(longest, stop - reach)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self, settings, quiet=False):
        self.settings = settings
        self.quiet = quiet
        self.faults = []
        self.channels = []

    def fail(self, message):
        self.faults.append(message)
        print("FAIL  " + message)

    def note(self, message):
        if not self.quiet:
            print("      " + message)

    def outline(self, layout):
        s = self.settings
        x1, y1, x2, y2 = layout.die
        margin_x, margin_y = float(s["core_margin_x"]), float(s["core_margin_y"])
        row = float(s["row_height"])
        # A level may give the keep-out's side instead of its share of the height
        if s.get("keepout_side"):
            side = float(s["keepout_side"])
        else:
            side = round((y2 - y1) * float(s["keepout_share"]) / row) * row
        keepout = (x2 - side, y2 - side, x2, y2)
        core = (x1 + margin_x, y1 + margin_y, x2 - margin_x, y2 - margin_y)
        return core, keepout, side

    def utilization(self, layout, label):
        core, keepout, _ = self.outline(layout)
        cut = (max(core[0], keepout[0]), max(core[1], keepout[1]), core[2], core[3])
        free = area(core) - area(cut)
        cells = macros = 0.0
        for name, master, *_ in layout.components:
            if master not in LEF.macros:
                self.fail("%s: component %s of unknown master %s" % (label, name, master))
                continue
            macro = LEF.macros[master]

            # Fill cells only take up what the rest leaves free
            if master.startswith("sg13g2_fill_"):
                continue
            if macro["block"]:
                macros += macro["size"][0] * macro["size"][1]
            else:
                cells += macro["size"][0] * macro["size"][1]
        percent = 100.0 * (cells + macros) / free
        self.note("%s utilization %.2f%% (cells %.0f um2, macros %.0f um2, free core %.0f um2)"
                  % (label, percent, cells, macros, free))
        return percent

    def check_outline(self, layout):
        s = self.settings
        x1, y1, x2, y2 = layout.die
        width, height = x2 - x1, y2 - y1
        _, keepout, side = self.outline(layout)
        aspect = width / height
        self.note("die %.2f x %.2f um, aspect %.3f, keep-out %.2f um square" % (width, height, aspect, side))
        if s.get("aspect_min") and s.get("aspect_max"):
            if not float(s["aspect_min"]) <= aspect <= float(s["aspect_max"]):
                self.fail("outline aspect %.3f lies outside %s to %s" % (aspect, s["aspect_min"], s["aspect_max"]))
        elif abs(aspect - float(s["aspect_ratio"])) > 0.01:
            self.fail("outline aspect %.3f is not %s" % (aspect, s["aspect_ratio"]))
        if s.get("die_area_max"):
            self.note("die area %.0f um2, at most %s" % (width * height, s["die_area_max"]))
            if width * height > float(s["die_area_max"]):
                self.fail("die area %.0f um2 is over %s um2" % (width * height, s["die_area_max"]))

        # A keep-out of its own side must still hold the square of a quarter
        # of the height that the requirement asks for.
        if s.get("keepout_side"):
            if side < height / 4:
                self.fail("keep-out side %.2f um is below a quarter of the height %.2f um" % (side, height))
        elif abs(side - height / 4) > float(s["row_height"]):
            self.fail("keep-out side %.2f um is not a quarter of the height %.2f um" % (side, height))
        for layer in LAYERS + ["PLACEMENT"]:
            if not any(kind == layer and box[0] <= keepout[0] + 0.005 and box[1] <= keepout[1] + 0.005
                       and box[2] >= keepout[2] - 0.005 and box[3] >= keepout[3] - 0.005
                       for kind, box in layout.blockages):
                self.fail("no %s blockage covers the keep-out" % layer.lower())

    def check_keepout(self, layout):
        _, keepout, _ = self.outline(layout)
        die = layout.die
        inside = lambda box: (box[0] >= die[0] - 0.001 and box[1] >= die[1] - 0.001
                              and box[2] <= die[2] + 0.001 and box[3] <= die[3] + 0.001)
        count = 0
        for name, master, status, x, y, orient in layout.components:
            if x is None or master not in LEF.macros:
                continue
            box = placed_box(x, y, orient, *LEF.macros[master]["size"])
            if overlaps(box, keepout):
                self.fail("keep-out holds component %s" % name)
                count += 1
        for name, site, x, y, number, step in layout.rows:
            size = LEF.sites.get(site, (step, float(self.settings["row_height"])))
            if overlaps((x, y, x + number * step, y + size[1]), keepout):
                self.fail("keep-out holds row %s" % name)
                count += 1
        for section, special in (("NETS", False), ("SPECIALNETS", True)):
            for net, layer, box in layout.wires(section, special):
                if overlaps(box, keepout):
                    self.fail("keep-out holds a %s shape of %s on %s" % (section.lower(), net, layer))
                    count += 1
                if not inside(box):
                    self.fail("a %s shape of %s on %s leaves the die" % (section.lower(), net, layer))
                    count += 1
        for name, special, layer, box in layout.pins:
            if overlaps(box, keepout):
                self.fail("keep-out holds pin %s on %s" % (name, layer))
                count += 1
            if not inside(box):
                self.fail("pin %s on %s leaves the die" % (name, layer))
                count += 1
        if count == 0:
            self.note("keep-out holds no cell, row, wire, via or pin; every shape lies inside the die")

        # Fill
        count = 0
        for statement in layout.unread_fills:
            self.fail("fills statement not read: %s" % statement)
            count += 1
        for layer, box in layout.fills:
            if overlaps(box, keepout):
                self.fail("keep-out holds a fill shape on %s" % layer)
                count += 1
            if not inside(box):
                self.fail("a fill shape on %s leaves the die" % layer)
                count += 1
        if layout.fills and count == 0:
            self.note("%d fill shapes, none in the keep-out or outside the die" % len(layout.fills))

    def check_pins(self, layout):
        x1, y1, x2, y2 = layout.die
        _, keepout, _ = self.outline(layout)
        signal = [pin for pin in layout.pins if not pin[1]]
        placed = set()
        for name, special, layer, box in signal:
            placed.add(name)
            sides = [side for side, touch in (("west", box[0] <= x1), ("east", box[2] >= x2),
                                              ("south", box[1] <= y1), ("north", box[3] >= y2)) if touch]
            wanted = next((edge for prefix, edge in EDGE_RULES if name.startswith(prefix)), None)
            if wanted is None:
                self.fail("pin %s has no edge of its own" % name)
            elif sides != [wanted]:
                self.fail("pin %s lies on %s, not on the %s edge" % (name, "/".join(sides) or "no edge", wanted))
            if wanted == "east" and box[3] > keepout[1]:
                self.fail("pin %s lies beside the keep-out" % name)
        for name, special, layer, box in layout.pins:
            if special and (layer not in ("TopMetal1",)):
                self.fail("supply pin %s on %s, not on TopMetal1" % (name, layer))
        self.note("%d signal pins on their edges" % len(placed))

    def macro_plan(self):
        """Planned orientation of each macro, and its lower left corner where the level gives it."""
        s = self.settings
        plan = {}
        if s.get("macro_plan"):
            fields = words(s["macro_plan"])
            if len(fields) % 4:
                self.fail("macro plan of %d words is not a list of name, x, y and orientation" % len(fields))
            for index in range(0, len(fields) - 3, 4):
                name, x, y, orient = fields[index:index + 4]
                if orient not in ORIENT_DEF:
                    self.fail("macro plan turns %s to %s, which is no orientation" % (name, orient))
                    continue
                plan[name] = (ORIENT_DEF[orient], (float(x), float(y)))
        else:
            for group in ("north", "east", "south"):
                for name in words(s["%s_macros" % group]):
                    plan[name] = (ORIENT_DEF[s["%s_orient" % group]], None)
        return plan

    def check_macros(self, layout):
        count = len(self.faults)
        plan = self.macro_plan()
        x1, y1, x2, y2 = layout.die
        boxes = []
        facing = []
        for name, master, status, x, y, orient in layout.components:
            macro = LEF.macros.get(master)
            if not macro or not macro["block"]:
                continue
            wrapper = re.split(r"[./]", name)[0]
            if wrapper not in plan:
                self.fail("macro %s is not in the plan" % name)
                continue
            planned, corner = plan.pop(wrapper)
            if x is None or status != "FIXED":
                self.fail("macro %s is not fixed" % name)
                continue
            box = placed_box(x, y, orient, *macro["size"])
            boxes.append((name, box))
            if orient != planned:
                self.fail("macro %s stands %s, planned %s" % (name, orient, planned))
            if corner and (abs(x - corner[0]) > 0.01 or abs(y - corner[1]) > 0.01):
                self.fail("macro %s lies at %.2f %.2f, planned %.2f %.2f" % ((name, x, y) + corner))
            if box[0] < x1 or box[1] < y1 or box[2] > x2 or box[3] > y2:
                self.fail("macro %s lies outside the die" % name)
            edge = pin_edge(macro)
            if edge is None:
                self.fail("macro %s has pins on more than one edge" % master)
                continue
            facing.append((name, box, TURN[orient][edge]))
        for name in plan:
            self.fail("planned macro %s is missing" % name)
        self.check_halos(layout, boxes)
        self.check_pin_strips(layout, boxes, facing)
        if len(self.faults) == count:
            self.note("%d macros as planned, halos clear, pins facing the core or a channel open to it"
                      % len(boxes))

    def check_halos(self, layout, boxes):
        halo = float(self.settings["macro_halo"])
        _, keepout, _ = self.outline(layout)
        for index, (name, box) in enumerate(boxes):
            for other, other_box in boxes[index + 1:]:
                if overlaps(box, other_box):
                    self.fail("macros %s and %s overlap" % (name, other))
                elif overlaps(other_box, grown(box, halo)):
                    self.fail("macro %s lies in the halo of %s, %.2f um from it (halo %g um)"
                              % (other, name, gap(box, other_box), halo))
            if overlaps(grown(box, halo), keepout):
                self.fail("the halo of macro %s reaches into the keep-out" % name)

    def check_pin_strips(self, layout, boxes, facing):
        """The strip in front of each pin edge, out to the next macro, the
        keep-out or the die edge, must hold a row between two halos. Where a
        macro or the keep-out closes it, the strip is a channel, and rows must
        reach into it at an end or past the macro that closes it."""
        s = self.settings
        need = 2 * float(s["macro_halo"]) + float(s["row_height"])
        _, keepout, _ = self.outline(layout)
        die = layout.die
        far = max(die[2] - die[0], die[3] - die[1])
        outside = [(die[0] - far, die[1] - far, die[0], die[3] + far),
                   (die[2], die[1] - far, die[2] + far, die[3] + far),
                   (die[0] - far, die[1] - far, die[2] + far, die[1]),
                   (die[0] - far, die[3], die[2] + far, die[3] + far)]
        obstacles = boxes + [("the keep-out", keepout)]
        blockers = [box for name, box in obstacles] + outside
        for name, box, normal in facing:
            axis = 0 if normal[0] else 1
            across = 1 - axis
            sign = normal[axis]
            edge = box[axis + 2] if sign > 0 else box[axis]
            span = (box[across], box[across + 2])
            depth = die[axis + 2] - edge if sign > 0 else edge - die[axis]
            closer = "the die edge"
            for other, other_box in obstacles:
                if other == name or other_box[across] >= span[1] - TOUCH or other_box[across + 2] <= span[0] + TOUCH:
                    continue
                distance = other_box[axis] - edge if sign > 0 else edge - other_box[axis + 2]
                if -TOUCH < distance < depth:
                    depth, closer = distance, other
            if depth <= need:
                self.fail("macro %s turns its pins away from the core: %.2f um to %s, more than %.2f um needed"
                          % (name, depth, closer, need))
                continue
            if closer == "the die edge":
                continue

            # Ends of the channel, and its far side where the closer leaves part of it open
            low, high = sorted((edge, edge + sign * depth))
            names = (("west", "east"), ("south", "north"))[across]
            beyond = sorted((edge + sign * depth, edge + sign * (depth + need)))
            probes = [
                (names[0], box_on(axis, low, high, span[0] - need, span[0]), axis, low, high),
                (names[1], box_on(axis, low, high, span[1], span[1] + need), axis, low, high),
                ("past " + closer, box_on(axis, beyond[0], beyond[1], *span), across) + span,
            ]
            opened = []
            for label, probe, face, start, stop in probes:
                blocked = [(other[face], other[face + 2]) for other in blockers if overlaps(other, probe)]
                if longest_free(start, stop, blocked) >= need:
                    opened.append((label, probe, face, start, stop))
            self.channels.append((name, closer, opened))
            if not opened:
                self.fail("macro %s faces %s across a channel of %.2f um that is closed at both ends"
                          % (name, closer, depth))
            elif depth < span[1] - span[0]:
                self.note("macro %s faces %s across a channel of %.2f um, open %s"
                          % (name, closer, depth, ", ".join(label for label, *_ in opened)))

    def check_layers(self, layout):
        s = self.settings
        if s.get("min_routing_layer") != "Metal1" or s.get("max_routing_layer") != "TopMetal1":
            self.fail("routing layers %s to %s, not Metal1 to TopMetal1"
                      % (s.get("min_routing_layer"), s.get("max_routing_layer")))
        count = 0
        for section, special in (("NETS", False), ("SPECIALNETS", True)):
            for net, layer, box in layout.wires(section, special):
                if layer in ("TopMetal2", "TopVia2"):
                    self.fail("%s shape of %s on %s" % (section.lower(), net, layer))
                    count += 1
        for name, special, layer, box in layout.pins:
            if layer in ("TopMetal2", "TopVia2"):
                self.fail("pin %s on %s" % (name, layer))
                count += 1
        for layer, box in layout.fills:
            if layer in ("TopMetal2", "TopVia2"):
                self.fail("fill shape on %s at %.2f %.2f" % ((layer,) + box[:2]))
                count += 1
        if count == 0:
            self.note("routing Metal1 to TopMetal1, nothing on TopMetal2")

    def check_chains(self, layout, path):
        s = self.settings
        if not os.path.exists(path):
            self.fail("no chain list %s" % path)
            return
        chains = {}
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split()
            chains.setdefault(int(chain), []).append(name)
        names = {component[0] for component in layout.components}
        lengths = [len(chains[chain]) for chain in sorted(chains)]
        self.note("%d chains of %s flops" % (len(chains), " ".join(str(n) for n in lengths)))
        if len(chains) != int(s["scan_chains"]):
            self.fail("%d chains, not %s" % (len(chains), s["scan_chains"]))
        if lengths and (max(lengths) - min(lengths)) > float(s["scan_balance"]) * max(lengths):
            self.fail("chains of %d to %d flops differ by more than %.0f%%"
                      % (min(lengths), max(lengths), 100 * float(s["scan_balance"])))
        masters = {component[0]: component[1] for component in layout.components}
        nets, pin_net = layout.connections()
        for chain, flops in sorted(chains.items()):
            missing = [name for name in flops if name not in names]
            if missing:
                self.fail("chain %d names %d flops not in the layout, such as %s" % (chain, len(missing), missing[0]))
                continue
            if "reset_sync" in flops[-1] and fed_by_port(flops[-1], nets, pin_net, masters):
                self.fail("chain %d ends on the synchronizer's first stage %s" % (chain, flops[-1]))
            broken = trace_chain(chain, flops, nets, pin_net, masters)
            if broken:
                self.fail("chain %d is broken %s" % (chain, broken))
        if not self.faults:
            self.note("every chain runs from scan_in to scan_out through its flops in order")


# Cells that pass scan data on: buffers, delay cells and lockup latches keep
# it, inverters turn it, and the repair may hang a chain on either polarity.
PASS_THROUGH = [("sg13g2_buf_", "A", "X", 0), ("sg13g2_dlygate", "A", "X", 0),
                ("sg13g2_dllrq_", "D", "Q", 0), ("sg13g2_inv_", "A", "Y", 1)]


def scan_sinks(net, nets, pin_net, masters):
    """Scan data pins and ports reached from a net with its own polarity."""
    sinks = set()
    seen = set()
    front = [(net, 0)]
    while front:
        net, turned = front.pop()
        if net is None or (net, turned) in seen:
            continue
        seen.add((net, turned))
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if not turned:
                    sinks.add(("PIN", pin))
                continue
            master = masters.get(inst, "")
            if pin == "SCD" and not turned:
                sinks.add((inst, pin))
            for prefix, data_in, data_out, turn in PASS_THROUGH:
                if master.startswith(prefix) and pin == data_in:
                    front.append((pin_net.get((inst, data_out)), turned ^ turn))
    return sinks


def fed_by_port(flop, nets, pin_net, masters):
    """A flop whose data comes from a port, through buffers at most."""
    net = pin_net.get((flop, "D"))
    for _ in range(8):
        members = nets.get(net, [])
        if any(inst == "PIN" for inst, pin in members):
            return True
        drivers = [inst for inst, pin in members if pin == "X" and masters.get(inst, "").startswith("sg13g2_buf_")]
        if not drivers:
            return False
        net = pin_net.get((drivers[0], "A"))
    return False


def trace_chain(chain, flops, nets, pin_net, masters):
    start = pin_net.get(("PIN", "scan_in[%d]" % chain))
    if (flops[0], "SCD") not in scan_sinks(start, nets, pin_net, masters):
        return "between scan_in[%d] and %s" % (chain, flops[0])
    for previous, flop in zip(flops, flops[1:]):
        if (flop, "SCD") not in scan_sinks(pin_net.get((previous, "Q")), nets, pin_net, masters):
            return "between %s and %s" % (previous, flop)
    if ("PIN", "scan_out[%d]" % chain) not in scan_sinks(pin_net.get((flops[-1], "Q")), nets, pin_net, masters):
        return "between %s and scan_out[%d]" % (flops[-1], chain)
    return ""


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_checks(settings, floorplan_def, placed_def, chain_file):
    checker = Checker(settings)
    for path in (floorplan_def, placed_def):
        if not os.path.exists(path):
            checker.fail("no layout %s" % path)
    if checker.faults:
        return checker.faults
    floorplan = Def(floorplan_def)
    placed = Def(placed_def)
    target = 100.0 * float(settings["utilization"])
    tolerance = 100.0 * float(settings.get("utilization_tolerance") or 0.01)
    figure = checker.utilization(floorplan, "floorplan")
    if abs(figure - target) > tolerance:
        checker.fail("floorplan utilization %.2f%% is not %.0f%% +- %g" % (figure, target, tolerance))
    checker.utilization(placed, "placed")
    checker.check_outline(placed)
    checker.check_keepout(placed)
    checker.check_pins(placed)
    checker.check_macros(placed)
    checker.check_layers(placed)
    checker.check_chains(placed, chain_file)
    return checker.faults


# Each fault: the input it breaks, the words its report must hold, the change.
# A change that gives None does not apply to the layout.
HALF_TURN = {"N": "S", "S": "N", "E": "W", "W": "E", "FN": "FS", "FS": "FN", "FE": "FW", "FW": "FE"}
FAULTS = {
    "macro turned round": ("def", "turns its pins away", lambda text: re.sub(
        r"(%s\S*\s+\S+\s+\+\s+FIXED\s+\([^)]*\)\s+)(\w+)" % re.escape(TURNED[0]),
        lambda m: m.group(1) + HALF_TURN[m.group(2)], text, count=1) if TURNED[0] else None),
    "pin on the north edge": ("def", "north", lambda text: re.sub(
        r"(- report_valid \+ NET .*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)\w+",
        lambda m: "%s%d %d%sN" % (m.group(1), int(m.group(2)) // 2, DIE_TOP[0] - 100, m.group(4)),
        text, count=1, flags=re.S)),
    "cell in the keep-out": ("def", "keep-out holds component", lambda text: re.sub(
        r"(\n\s*- \S+ sg13g2_inv_1 \+ PLACED \()\s*-?\d+\s+-?\d+",
        lambda m: "%s %d %d" % ((m.group(1),) + KEEPOUT_POINT[0]), text, count=1)),
    "wire on TopMetal2": ("def", "on TopMetal2", lambda text: text.replace(
        "+ ROUTED ", "+ ROUTED TopMetal2 2000 + SHAPE STRIPE ( 100000 100000 ) ( 300000 100000 )\n      NEW ", 1)),
    "fill in the keep-out": ("def", "keep-out holds a fill shape on Metal2", lambda text: with_fill(
        text, "Metal2", KEEPOUT_POINT[0] + (KEEPOUT_POINT[0][0] + 5000, KEEPOUT_POINT[0][1] + 5000))),
    "fill on TopMetal2": ("def", "fill shape on TopMetal2", lambda text: with_fill(
        text, "TopMetal2", (100000, 100000, 105000, 105000))),
    "chain out of order": ("chains", "is broken", lambda text: re.sub(
        r"^3 1 (\S+)\n3 2 (\S+)$", r"3 1 \2\n3 2 \1", text, count=1, flags=re.M)),
    "macro in the halo of another": ("def", "lies in the halo of", lambda text: moved(text, HALO_MOVE[0])),
    "keep-out below a quarter of the height": ("settings", "below a quarter of the height", lambda settings: dict(
        settings, keepout_side="%.2f" % SHORT_SIDE[0])),
    "outline outside its aspect range": ("settings", "outline aspect", lambda settings: dict(
        settings, aspect_min="%.2f" % (ASPECT[0] + 0.02), aspect_max="%.2f" % (ASPECT[0] + 0.10))),
    "die over its area limit": ("settings", "die area", lambda settings: dict(
        settings, die_area_max="%.0f" % (DIE_AREA[0] - 1000)) if settings.get("die_area_max") else None),
    "channel closed at both ends": ("def", "closed at both ends", lambda text: moved(text, CHANNEL_MOVE[0])),
}
TURNED = ["u_bgbuf_p1_l0"]
DIE_TOP = [0]
KEEPOUT_POINT = [(0, 0)]
SHORT_SIDE = [0.0]
ASPECT = [0.0]
DIE_AREA = [0.0]
HALO_MOVE = [None]
CHANNEL_MOVE = [None]


def with_fill(text, layer, box):
    """The DEF with one more fill rectangle, in DBU, in a FILLS section of its own if it has none."""
    line = "    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % ((layer,) + tuple(box))
    found = re.search(r"^FILLS\s+(\d+)\s*;\n", text, re.M)
    if found:
        return "%sFILLS %d ;\n%s%s" % (text[:found.start()], int(found.group(1)) + 1, line, text[found.end():])
    anchor = re.search(r"^END BLOCKAGES\n", text, re.M)
    at = anchor.end() if anchor else re.search(r"^END DESIGN", text, re.M).start()
    return text[:at] + "FILLS 1 ;\n" + line + "END FILLS\n" + text[at:]


def moved(text, move):
    """The DEF with one component at another lower left corner, in DBU."""
    if move is None:
        return None
    name, x, y = move
    return re.sub(r"(\n\s*- %s \S+ \+ FIXED \()\s*-?\d+\s+-?\d+" % re.escape(name),
                  lambda m: "%s %d %d" % (m.group(1), x, y), text, count=1)


def macro_boxes(layout):
    found = []
    for name, master, status, x, y, orient in layout.components:
        macro = LEF.macros.get(master)
        if macro and macro["block"] and x is not None:
            found.append((name, (x, y), placed_box(x, y, orient, *macro["size"])))
    return found


def turn_target(layout, settings):
    """The macro that the pin check must catch when turned round:
    u_bgbuf_p1_l0, or where its pins would still face the core turned round,
    the first macro whose turned pins face no room for a row."""
    names = [name for name, master, *_ in layout.components
             if LEF.macros.get(master, {}).get("block")]
    names.sort(key=lambda name: not name.startswith("u_bgbuf_p1_l0"))
    for target in names:
        turned = copy.copy(layout)
        turned.components = [(name, master, status, x, y, HALF_TURN.get(orient, orient) if name == target else orient)
                             for name, master, status, x, y, orient in layout.components]
        checker = Checker(settings, quiet=True)
        with contextlib.redirect_stdout(io.StringIO()):
            checker.check_macros(turned)
        if any(target in fault and "turns its pins away" in fault for fault in checker.faults):
            return target
    return None


def halo_move(layout, halo):
    """The macro nearest another, moved to half a halo from it."""
    macros = macro_boxes(layout)
    best = None
    for index, (name, corner, box) in enumerate(macros):
        for other, other_corner, other_box in macros[index + 1:]:
            for axis in (0, 1):
                across = 1 - axis
                if other_box[across] >= box[across + 2] or other_box[across + 2] <= box[across]:
                    continue
                if other_box[axis] >= box[axis + 2]:
                    distance, step = other_box[axis] - box[axis + 2], -1
                elif box[axis] >= other_box[axis + 2]:
                    distance, step = box[axis] - other_box[axis + 2], 1
                else:
                    continue
                if best is None or distance < best[0]:
                    shift = [0.0, 0.0]
                    shift[axis] = step * (distance - halo / 2)
                    best = (distance, other, other_corner[0] + shift[0], other_corner[1] + shift[1])
    if best is None:
        return None
    _, name, x, y = best
    return name, int(round(x * layout.dbu)), int(round(y * layout.dbu))


def channel_move(layout, checker, halo, need):
    """A macro moved across the one open end of a channel, clear of the
    halos but nearer than a row between two halos. None where no channel is
    open at one end alone or no macro is long enough to close it."""
    macros = macro_boxes(layout)
    for name, closer, opened in checker.channels:
        if len(opened) != 1 or opened[0][0].startswith("past "):
            continue
        label, probe, face, start, stop = opened[0]
        across = 1 - face
        low_end = label in ("west", "south")
        mouth = probe[across + 2] if low_end else probe[across]
        candidates = []
        for other, corner, box in macros:
            if other in (name, closer) or box[face + 2] - box[face] < stop - start:
                continue
            candidates.append((gap(box, probe), other, box))
        if not candidates:
            continue
        _, other, box = min(candidates)
        width = box[across + 2] - box[across]
        length = box[face + 2] - box[face]
        place = [0.0, 0.0]
        clearance = (halo + need) / 2
        place[across] = mouth - clearance - width if low_end else mouth + clearance
        place[face] = (start + stop - length) / 2
        return other, int(round(place[0] * layout.dbu)), int(round(place[1] * layout.dbu))
    return None


def fault_test(settings, floorplan_def, placed_def, chain_file):
    print("CLEAN %s" % placed_def)
    if run_checks(settings, floorplan_def, placed_def, chain_file):
        print("the unbroken layout fails, so no fault can be judged")
        return False
    layout = Def(placed_def)
    checker = Checker(settings, quiet=True)
    _, keepout, _ = checker.outline(layout)
    checker.check_macros(layout)
    height = layout.die[3] - layout.die[1]
    halo = float(settings["macro_halo"])
    DIE_TOP[0] = int(round(layout.die[3] * layout.dbu))
    KEEPOUT_POINT[0] = (int((keepout[0] + 20) * layout.dbu), int((keepout[1] + 20) * layout.dbu))
    SHORT_SIDE[0] = height / 4 - float(settings["row_height"])
    ASPECT[0] = (layout.die[2] - layout.die[0]) / height
    DIE_AREA[0] = (layout.die[2] - layout.die[0]) * height
    HALO_MOVE[0] = halo_move(layout, halo)
    TURNED[0] = turn_target(layout, settings)
    need = 2 * halo + float(settings["row_height"])
    CHANNEL_MOVE[0] = channel_move(layout, checker, halo, need)
    originals = {"def": layout.text, "chains": open(chain_file).read(), "settings": settings}
    caught = 0
    applied = 0
    folder = tempfile.mkdtemp(prefix="check_floorplan_")
    try:
        for name, (target, expected, breaker) in FAULTS.items():
            print("FAULT %s" % name)
            broken = breaker(originals[target])
            if broken is None:
                print("NOT APPLIED %s: the layout has no place for it" % name)
                continue
            applied += 1
            if broken == originals[target]:
                print("MISSED %s: the %s could not be changed" % (name, target))
                continue
            if target == "settings":
                faults = run_checks(broken, floorplan_def, placed_def, chain_file)
            else:
                path = os.path.join(folder, "broken." + target)
                with open(path, "w") as handle:
                    handle.write(broken)
                if target == "def":
                    faults = run_checks(settings, floorplan_def, path, chain_file)
                else:
                    faults = run_checks(settings, floorplan_def, placed_def, path)
            if any(expected in fault for fault in faults):
                caught += 1
                print("CAUGHT %s" % name)
            else:
                print("MISSED %s" % name)
    finally:
        shutil.rmtree(folder)
    print("%d of %d faults caught, %d not applied to this layout" % (caught, applied, len(FAULTS) - applied))
    return caught == applied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--def", dest="placed_def")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains")
    parser.add_argument("--fault-test", action="store_true")
    args = parser.parse_args()

    for path in settings_files(args.config):
        if not os.path.exists(path):
            print("FAIL  no settings file %s" % path)
            return 1
    settings = read_settings(args.config)
    build = settings["build_dir"]
    placed_def = args.placed_def or os.path.join(build, "place", settings["design"] + ".def")
    floorplan_def = args.floorplan_def or os.path.join(build, "floorplan", settings["design"] + ".def")
    chain_file = args.chains or os.path.join(build, "place", "scan_chains.txt")

    views = [settings["tech_lef"], settings["cell_lef"]] + [
        os.path.join(settings["kit_dir"], "sg13g2_sram", "lef", name + ".lef")
        for name in words(settings["sram_macros"])]
    for path in views:
        if not os.path.exists(path):
            print("FAIL  no LEF %s" % path)
            return 1
        LEF.read(path)

    if args.fault_test:
        return 0 if fault_test(settings, floorplan_def, placed_def, chain_file) else 1
    faults = run_checks(settings, floorplan_def, placed_def, chain_file)
    if faults:
        print("check_floorplan: %d faults" % len(faults))
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
