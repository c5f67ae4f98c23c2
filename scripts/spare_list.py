#!/usr/bin/env python3
# ============================================================================
# spare_list.py
# Spare cell tables for the integration notes
# ============================================================================
"""Write the spare cell groups, their flops' clock leaves and their use as tables.

The clock leaf of each spare flop is traced in the netlist written from the
final database, up through buffers, inverters and clock gates to the clock
port. With --def, the registers that a metal fix may touch are grouped into
classes, each with its distance to the nearest spare group. Exit status 1
when an input is missing or unreadable, a group lacks a cell of the mix, a
spare cell is not in the netlist, a leaf cannot be traced, the list of used
cells names a cell that is not a spare, or a class's farthest register lies
beyond --distance-limit. With --fault-test, damaged copies of the inputs are
run and each must fail.
"""

import argparse
import collections
import os
import re
import shutil
import sys
import tempfile
import textwrap

from unit_map import classify
from unit_map import read_def as read_layout

HEADER = ["instance", "master", "x_um", "y_um"]
GROUP_HEADER = ["group"] + HEADER
USED_HEADER = ["instance", "master", "use"]
GRID = re.compile(r"^spare_(\d+)_(\d+)$")
GROUP = re.compile(r"^spare_\w+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")

# Clock tree cells, each with its input and output pin
BUFFER = re.compile(r"sg13g2_buf_\w+$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TREE_DEPTH_LIMIT = 64

# Registers that a metal fix may touch
FLOP = re.compile(r"sg13g2_\w*df\w*$")
LOCKUP = re.compile(r"scan_lockup_\d+$")
MACRO = re.compile(r"u_\w+\.(g_macro\.)?u_macro$")
READ_PINS = ("A_DOUT", "B_DOUT")
REPORT_PORT = re.compile(r"report_(data\[\d+\]|valid)$")
PORT_BUFFER_LIMIT = 4


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.S | re.X)


class Netlist:
    """Flat structural Verilog: ports, and each instance's master and pin nets."""

    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure("%s: %s" % (path, error))
        self.tokens = self.tokenize()
        self.position = 0
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        self.parse()
        del self.text, self.tokens

    def tokenize(self):
        tokens = []
        end = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != end:
                break
            end = match.end()
            if match.lastgroup != "space":
                tokens.append((match.lastgroup, match.group(match.lastgroup), match.start()))
        if end != len(self.text):
            raise Failure("%s line %d: unreadable text" % (self.path, self.text.count("\n", 0, end) + 1))
        return tokens

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise Failure("%s line %d: %s" % (self.path, self.text.count("\n", 0, offset) + 1, message))

    def peek(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.error("expected '%s', found '%s'" % (value, token[1]))
        self.position += 1
        return token

    def name(self):
        kind, value, _ = self.take()
        if kind not in ("word", "escaped"):
            self.error("expected a name, found '%s'" % value)
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return high, low

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self):
        """Bit nets of one connection, most significant first."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "constant":
            self.take()
            return ["constant %s" % value]
        name = self.name()
        selected = self.range()
        if selected is None:
            return self.bits(name, self.ranges.get(name))
        return self.bits(name, selected)

    def parse(self):
        self.take("module")
        self.name()
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.take("assign")
                targets = self.expression()
                self.take("=")
                sources = self.expression()
                self.take(";")
                if len(targets) != len(sources):
                    self.error("assignment of %d bits from %d" % (len(targets), len(sources)))
                self.aliases.update(zip(targets, sources))
            else:
                self.instance()
        self.take("endmodule")

    def declaration(self):
        keyword = self.take()[1]
        bounds = self.range()
        while True:
            name = self.name()
            self.ranges[name] = bounds
            if keyword == "input":
                self.inputs.update(self.bits(name, bounds))
            elif keyword == "output":
                self.outputs.update(self.bits(name, bounds))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        master = self.name()
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.error("instance %s appears twice" % name)
        self.instances[name] = (master, pins)

    def connections(self):
        """Driver and loads of each single-bit net."""
        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                (drivers if pin in OUTPUT_PINS else loads)[nets[0]].append((name, pin))
        return drivers, loads


# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
def trace_leaf(netlist, drivers, flop):
    """Leaf net, its driver, the nearest clock gate above it, the port and the inversions."""
    pins = netlist.instances[flop][1]
    if len(pins.get("CLK", [])) != 1:
        raise Failure("spare flop %s has no clock net in %s" % (flop, netlist.path))
    leaf = net = pins["CLK"][0]
    driver = None
    gate = None
    inversions = 0
    for _ in range(TREE_DEPTH_LIMIT):
        net = netlist.aliases.get(net, net)
        if net in netlist.inputs:
            return leaf, driver, gate, net, inversions
        sources = drivers.get(net, [])
        if len(sources) != 1:
            raise Failure("net %s above spare flop %s has %d drivers in %s" % (net, flop, len(sources), netlist.path))
        cell, pin = sources[0]
        master, cell_pins = netlist.instances[cell]
        driver = driver or (cell, master)
        if BUFFER.match(master) and pin == "X":
            source_pin = "A"
        elif INVERTER.match(master) and pin == "Y":
            source_pin = "A"
            inversions += 1
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            source_pin = "CLK"
            gate = gate or cell
        else:
            raise Failure("clock leaf %s of spare flop %s leads to %s (%s), which is no buffer, "
                          "inverter or clock gate" % (leaf, flop, cell, master))
        if len(cell_pins.get(source_pin, [])) != 1:
            raise Failure("%s above spare flop %s has no net on %s" % (cell, flop, source_pin))
        net = cell_pins[source_pin][0]
    raise Failure("clock leaf %s of spare flop %s is more than %d cells from a port"
                  % (leaf, flop, TREE_DEPTH_LIMIT))


def leaf_units(netlist, loads, leaf, spares):
    """Units of the registers on a leaf, the largest share first."""
    units = collections.Counter()
    for cell, pin in loads.get(leaf, []):
        master = netlist.instances[cell][0]
        if pin != "CLK" or CLOCK_GATE.match(master) or cell in spares:
            continue
        kind = classify(cell)
        units[kind[2] if kind and kind[0] == "unit" else "flow cells"] += 1
    return units


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_table(path, header, width):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure("%s" % error)
    if not lines or lines[0].split("\t") != header:
        raise Failure("%s has no header '%s'" % (path, " ".join(header)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != width or not all(field.strip() for field in fields):
            raise Failure("%s line %d unreadable" % (path, number))
        rows.append((number, fields))
    return rows


def group_of(instance, master):
    """Group of a spare cell, from the cell name that the placement gives it."""
    if TIE.match(master):
        suffix = r"tie_(low|high)"
    else:
        suffix = re.escape(master.replace("sg13g2_", "", 1)) + r"_\d+"
    match = re.match(r"^(spare_\w+?)_%s$" % suffix, instance)
    return match.group(1) if match else None


def read_spares(path):
    """Cells of each group. The list of the placement stage names each cell's
    group in its first column; the final stage's list does not, and there the
    group is the cell name less its master and index."""
    try:
        with open(path) as source:
            first = source.readline().rstrip("\n").split("\t")
    except (OSError, UnicodeDecodeError) as error:
        raise Failure("%s" % error)
    header = GROUP_HEADER if first == GROUP_HEADER else HEADER
    groups = {}
    masters = {}
    for number, fields in read_table(path, header, len(header)):
        if header is GROUP_HEADER:
            group, fields = fields[0], fields[1:]
            if not GROUP.match(group) or not fields[0].startswith(group + "_"):
                group = None
        else:
            group = group_of(fields[0], fields[1])
        try:
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            group = None
        if not group or not GROUP.match(group):
            raise Failure("%s line %d unreadable" % (path, number))
        if fields[0] in masters:
            raise Failure("%s line %d: %s is listed twice" % (path, number, fields[0]))
        groups.setdefault(group, []).append((fields[0], fields[1], x, y))
        masters[fields[0]] = fields[1]
    if not groups:
        raise Failure("no spare cell in %s" % path)
    return groups, masters


def check_mix(groups):
    """The mix that most groups hold; every group must hold exactly that."""
    mixes = {group: collections.Counter(cell[1] for cell in cells) for group, cells in groups.items()}
    counted = collections.Counter(tuple(sorted(mix.items())) for mix in mixes.values())
    common = collections.Counter(dict(counted.most_common(1)[0][0]))
    faults = []
    for group in sorted(mixes):
        missing = common - mixes[group]
        extra = mixes[group] - common
        if missing:
            faults.append("%s lacks %s" % (group, ", ".join("%d %s" % (count, master)
                                                            for master, count in sorted(missing.items()))))
        if extra:
            faults.append("%s holds %s beyond the mix" % (group, ", ".join(
                "%d %s" % (count, master) for master, count in sorted(extra.items()))))
    if faults:
        raise Failure("the groups do not hold the same cells: %s" % "; ".join(faults[:4]))
    return sorted(common.elements())


def group_order(name):
    """Grid groups south to north and west to east, then the named groups."""
    match = GRID.match(name)
    if match:
        return (0, int(match.group(2)), int(match.group(1)), "")
    return (1, 0, 0, name)


def read_used(path, masters):
    used = {}
    for number, (instance, master, use) in read_table(path, USED_HEADER, 3):
        if instance not in masters:
            raise Failure("%s line %d: %s is no spare cell" % (path, number, instance))
        if master != masters[instance]:
            raise Failure("%s line %d: %s is a %s, not a %s" % (path, number, instance, masters[instance], master))
        if instance in used:
            raise Failure("%s line %d: %s is listed twice" % (path, number, instance))
        used[instance] = use.strip()
    return used


# ----------------------------------------------------------------------------
# Register classes
# ----------------------------------------------------------------------------
def read_registers(path, netlist, spares):
    """Placement point in um of each flop of the final DEF, less the spare
    flops and lockup latches, and the die box."""
    try:
        layout = read_layout(path)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise Failure("%s: %s" % (path, error))
    if layout.die is None:
        raise Failure("%s has no DIEAREA" % path)
    if layout.declared is None or not layout.ended:
        raise Failure("%s has no complete COMPONENTS section" % path)
    if not layout.complete:
        raise Failure("%s ends before END DESIGN" % path)
    if len(layout.components) + len(layout.unplaced) != layout.declared:
        raise Failure("%s declares %d components, %d read" % (
            path, layout.declared, len(layout.components) + len(layout.unplaced)))
    if layout.unplaced:
        raise Failure("%s: %d components have no location, such as %s" % (
            path, len(layout.unplaced), layout.unplaced[0]))
    registers = {}
    for name, master, x, y, _ in layout.components:
        name = name.replace("\\", "")
        if not FLOP.match(master) or name in spares or LOCKUP.match(name):
            continue
        if name not in netlist.instances or netlist.instances[name][0] != master:
            raise Failure("register %s (%s) of %s is not in %s" % (name, master, path, netlist.path))
        registers[name] = (x / layout.dbu, y / layout.dbu)
    others = [name for name, (master, _) in netlist.instances.items()
              if FLOP.match(master) and name not in spares and not LOCKUP.match(name) and name not in registers]
    if others:
        raise Failure("%d registers of %s are not in %s (%s first)" % (
            len(others), netlist.path, path, sorted(others)[0]))
    if not registers:
        raise Failure("no register in %s" % path)
    die = tuple(value / layout.dbu for value in layout.die)
    return registers, die, layout.dbu


def resolved(netlist, table):
    """A driver or load table keyed by the nets that assignments lead to."""
    def source(net):
        for _ in range(TREE_DEPTH_LIMIT):
            if net not in netlist.aliases:
                return net
            net = netlist.aliases[net]
        raise Failure("assignments to %s in %s loop" % (net, netlist.path))
    merged = collections.defaultdict(list)
    for net, items in table.items():
        merged[source(net)] += items
    return merged, source


def register_classes(netlist, drivers, loads, registers):
    """Class of each register: the macro whose data pin drives it, the
    report register, or its unit."""
    drivers, source = resolved(netlist, drivers)
    loads, _ = resolved(netlist, loads)
    classes = {}

    # Bank read registers
    macros = [name for name in sorted(netlist.instances) if MACRO.match(name)]
    if not macros:
        raise Failure("no macro (u_*.u_macro) in %s" % netlist.path)
    for macro in macros:
        pins = netlist.instances[macro][1]
        for pin in READ_PINS:
            nets = pins.get(pin, [])
            for position, net in enumerate(nets):
                found = loads.get(source(net), [])
                if not found:
                    continue
                if len(found) != 1 or found[0][0] not in registers or found[0][1] != "D":
                    raise Failure("%s/%s[%d] drives %s, not one register" % (
                        macro, pin, len(nets) - 1 - position, ", ".join("%s/%s" % load for load in found)))
                classes[found[0][0]] = (1, macro, "%s reads" % macro)
    if not classes:
        raise Failure("no macro data pin of %s drives a register" % netlist.path)

    # Report register, behind the port buffers
    ports = sorted(bit for bit in netlist.outputs if REPORT_PORT.match(bit))
    if not ports:
        raise Failure("no report_data or report_valid port in %s" % netlist.path)
    for port in ports:
        net = source(port)
        for _ in range(PORT_BUFFER_LIMIT + 1):
            sources = drivers.get(net, [])
            if len(sources) != 1:
                raise Failure("net %s towards port %s has %d drivers" % (net, port, len(sources)))
            cell, pin = sources[0]
            master, cell_pins = netlist.instances[cell]
            if cell in registers:
                classes.setdefault(cell, (2, "", "report register"))
                break
            if not BUFFER.match(master) or pin != "X" or len(cell_pins.get("A", [])) != 1:
                raise Failure("port %s is driven by %s (%s), not by a register through buffers"
                              % (port, cell, master))
            net = source(cell_pins["A"][0])
        else:
            raise Failure("port %s is more than %d buffers from a register" % (port, PORT_BUFFER_LIMIT))

    # Units
    for name in registers:
        if name in classes:
            continue
        kind = classify(name)
        if kind is None or kind[0] != "unit":
            raise Failure("register %s belongs to no unit" % name)
        label = "%s (top module)" % kind[2] if kind[2] == "npd" else kind[2]
        classes[name] = (0, "%02d %s" % (kind[1], kind[2]), label)
    return classes


def box_distance(x, y, box):
    """Manhattan distance from a point to a box."""
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def nearest_group(x, y, boxes):
    best = None
    for group, box in boxes:
        distance = box_distance(x, y, box)
        if best is None or distance < best[0]:
            best = (distance, group)
    return best


def class_rows(registers, classes, boxes):
    """Count, farthest register, its distance and group, and the mean, by class."""
    members = collections.defaultdict(list)
    for name, (x, y) in registers.items():
        distance, group = nearest_group(x, y, boxes)
        members[classes[name]].append((distance, name, group))
    rows = []
    for key in sorted(members):
        found = members[key]
        farthest = max(found, key=lambda item: (item[0], item[1]))
        rows.append((key[2], len(found), farthest[0], sum(item[0] for item in found) / len(found),
                     farthest[2], farthest[1]))
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(heads, rows):
    widths = [max(len(line[index]) for line in [heads] + rows) for index in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    out += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return out + [rule, ""]


# Net names of the clock tree end in an underscore, which would make them
# hyperlink references in reStructuredText.
def literal(name):
    return "``%s``" % name


def short(instance, group):
    return instance[len(group) + 1:]


# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------
# Each fault: the input it damages, the words its failure must hold, the
# change. A change gives MISSING for a file taken away, or None where it
# does not apply to the layout.
MISSING = object()


def drop_mix_cell(text, context):
    """The spare list less one logic cell of its last group."""
    lines = text.splitlines(True)
    for index in range(len(lines) - 1, 0, -1):
        fields = lines[index].rstrip("\n").split("\t")
        if len(fields) >= 4 and "df" not in fields[-3] and not TIE.match(fields[-3]):
            group = fields[0] if len(fields) == 5 else group_of(fields[0], fields[1])
            context["expected"] = "%s lacks 1 %s" % (group, fields[-3])
            return "".join(lines[:index] + lines[index + 1:])
    return None


def move_report_register(text, context):
    """The DEF with the report register's flop of report_valid moved to the die
    corner farthest from every group; None where that corner is in reach."""
    limit = context["limit"]
    die = context["die"]
    corners = [(x, y) for x in (die[0], die[2]) for y in (die[1], die[3])]
    distance, corner = max((nearest_group(x, y, context["boxes"])[0], (x, y)) for x, y in corners)
    if limit is None or distance <= limit:
        return None
    flops = sorted(name for name, key in context["classes"].items() if key[2] == "report register")
    target = [name for name in flops if name.startswith("u_report.report_valid")] or flops
    escaped = re.sub(r"([\[\]])", r"\\\1", target[0])
    pattern = re.compile(r"(\n\s*- %s \S+ .*?\+ PLACED \()\s*-?\d+\s+-?\d+" % re.escape(escaped))
    dbu = context["dbu"]
    context["expected"] = "report register: %s lies" % target[0]
    return pattern.sub(lambda match: "%s %d %d" % (match.group(1), round(corner[0] * dbu), round(corner[1] * dbu)),
                       text, count=1)


def gate_spare_flop(text, context):
    """The first spare flop's clock taken from a clock gate's output."""
    if not context.get("free_clock"):
        return None
    gate = re.search(r"sg13g2_slgcp_\w+ \S+\s*\(.*?\.GCLK\((\S+?) ?\)", text, re.S)
    flop = re.search(r"(sg13g2_dfrbpq_\w+ (spare_\S+)\s*\(.*?\.CLK\()(\S+?)( ?\))", text, re.S)
    if not gate or not flop:
        return None
    context["expected"] = "spare flop %s hangs behind clock gate" % flop.group(2)
    return text[:flop.start(3)] + gate.group(1) + " " + text[flop.end(3):]


FAULTS = {
    "spare list missing": ("spares", "No such file", lambda text, context: MISSING),
    "final DEF missing": ("def_file", "No such file", lambda text, context: MISSING),
    "spare list line cut short": ("spares", "FILE line 2 unreadable", lambda text, context: re.sub(
        r"^([^\n]*\n[^\n]*)\t[^\t\n]*\n", r"\1\n", text, count=1)),
    "group without a cell of the mix": ("spares", None, drop_mix_cell),
    "netlist line garbled": ("netlist", "FILE line", lambda text, context: text.replace(
        "endmodule", "  sg13g2_inv_1 (.A(;\nendmodule", 1)),
    "final DEF cut short": ("def_file", "no complete COMPONENTS", lambda text, context: text[
        :text.index("\nEND COMPONENTS")] if "\nEND COMPONENTS" in text else None),
    "report register out of reach": ("def_file", None, move_report_register),
    "spare flop behind a gate": ("netlist", None, gate_spare_flop),
}


def fault_test(args):
    folder = tempfile.mkdtemp(prefix="spare_list_")
    try:
        print("CLEAN %s" % args.spares)
        record = {}
        clean = argparse.Namespace(**dict(vars(args), output=os.path.join(folder, "clean.rst")))
        try:
            faults = write_tables(clean, record)
        except Failure as fault:
            faults = [str(fault)]
        if faults:
            print("the unbroken inputs fail (%s), so no fault can be judged" % faults[0])
            return 1
        context = dict(record, limit=args.distance_limit, free_clock=args.free_clock)

        caught = 0
        applied = 0
        for name, (target, expected, breaker) in FAULTS.items():
            print("FAULT %s" % name)
            path = getattr(args, target)
            with open(path) as source:
                original = source.read()
            context["expected"] = expected and expected.replace("FILE", os.path.basename(path))
            broken = breaker(original, context)
            if broken is None:
                print("NOT APPLIED %s: the layout has no place for it" % name)
                continue
            applied += 1
            if broken is not MISSING and broken == original:
                print("MISSED %s: the %s could not be changed" % (name, path))
                continue
            copy = os.path.join(folder, "broken", os.path.basename(path))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            if os.path.exists(copy):
                os.remove(copy)
            if broken is not MISSING:
                with open(copy, "w") as handle:
                    handle.write(broken)
            run = argparse.Namespace(**dict(vars(args), output=os.path.join(folder, "broken.rst")))
            setattr(run, target, copy)
            try:
                messages = write_tables(run)
            except Failure as fault:
                messages = [str(fault)]
            found = [message for message in messages if context["expected"] in message]
            if found:
                caught += 1
                print("CAUGHT %s: %s" % (name, found[0]))
            else:
                print("MISSED %s: %s" % (name, "; ".join(messages) or "no failure"))
            if os.path.exists(copy):
                os.remove(copy)
    finally:
        shutil.rmtree(folder)
    print("%d of %d faults caught, %d not applied to this layout" % (caught, applied, len(FAULTS) - applied))
    return 0 if caught == applied else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spares", help="spares.tsv of the final stage")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--netlist", required=True, help="netlist written from the final database")
    parser.add_argument("--used", help="spare cells that a metal-only change connects "
                                       "(instance, master, use; tab-separated)")
    parser.add_argument("--release", default="1.1", help="release that --used describes")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the register classes' distances")
    parser.add_argument("--distance-limit", type=float,
                        help="um from every class's farthest register to its nearest group")
    parser.add_argument("--free-clock", action="store_true",
                        help="every spare flop must hang on an ungated leaf")
    parser.add_argument("--fault-test", action="store_true",
                        help="run damaged copies of the inputs, each of which must fail")
    args = parser.parse_args()
    if (args.distance_limit is not None or args.fault_test) and not args.def_file:
        parser.error("--distance-limit and --fault-test need --def")
    if args.fault_test:
        return fault_test(args)
    try:
        faults = write_tables(args)
    except Failure as fault:
        print("spare_list: %s" % fault, file=sys.stderr)
        return 1
    for fault in faults:
        print("spare_list: FAIL %s" % fault, file=sys.stderr)
    return 1 if faults else 0


def write_tables(args, record=None):
    """Write the document; the classes beyond the distance limit, if any."""
    groups, masters = read_spares(args.spares)
    mix = check_mix(groups)
    counts = {master: mix.count(master) for master in mix}
    used = read_used(args.used, masters) if args.used else None

    # Netlist against the spare list
    netlist = Netlist(args.netlist)
    unlisted = sorted(name for name in netlist.instances if name.startswith("spare_") and name not in masters)
    if unlisted:
        raise Failure("%d spare cells of %s are not in %s (%s first)"
                      % (len(unlisted), args.netlist, args.spares, unlisted[0]))
    for instance, master in sorted(masters.items()):
        if instance not in netlist.instances:
            raise Failure("spare cell %s is not in %s" % (instance, args.netlist))
        if netlist.instances[instance][0] != master:
            raise Failure("spare cell %s is a %s in %s, not a %s"
                          % (instance, netlist.instances[instance][0], args.netlist, master))
    drivers, loads = netlist.connections()

    # Group table
    order = sorted(groups, key=group_order)
    group_rows = []
    flops = []
    boxes = []
    for group in order:
        cells = groups[group]
        x = [cell[2] for cell in cells]
        y = [cell[3] for cell in cells]
        boxes.append((group, (min(x), min(y), max(x), max(y))))
        flop_names = [cell[0] for cell in cells if "dfr" in cell[1]]
        flops += flop_names
        line = [group, "%.0f to %.0f" % (min(x), max(x)), "%.0f to %.0f" % (min(y), max(y)),
                ", ".join(flop_names) or "none"]
        if used is not None:
            line.append(", ".join(short(cell[0], group) for cell in sorted(cells) if cell[0] in used) or "none")
        group_rows.append(line)

    # Flop table
    flop_rows = []
    roots = collections.Counter()
    inverted = []
    for flop in flops:
        leaf, driver, gate, root, inversions = trace_leaf(netlist, drivers, flop)
        roots[root] += 1
        if inversions % 2:
            inverted.append(flop)
        units = leaf_units(netlist, loads, leaf, masters)
        unit_text = ", ".join("%s (%d)" % item for item in units.most_common()) if len(units) > 1 else \
            next(iter(units), "none")
        line = [flop, literal(leaf) + (" (inverted)" if inversions % 2 else ""),
                "%s (%s)" % (literal(driver[0]), driver[1].replace("sg13g2_", "")) if driver else literal(root),
                literal(gate) if gate else "none", unit_text]
        flop_rows.append(line)

    # Document
    tie_cells = sum(1 for master in masters.values() if "_tie" in master)
    out = [".. Generated by scripts/spare_list.py from the final layout's spare list and netlist; do not edit.",
           "",
           "The %d groups hold %d spare cells and %d tie cells, each group the same mix:" % (
               len(groups), len(masters) - tie_cells, tie_cells),
           ", ".join("%d %s" % (count, master) for master, count in sorted(counts.items())) + ".",
           "The groups are listed in the following table, south to north and west to east."]
    named = [group for group in order if not GRID.match(group)]
    if named:
        out[-1] = ("The groups are listed in the following table, those of the grid south to north and "
                   "west to east,")
        out.append("then the %d named groups beyond the grid." % len(named))
    if used is not None:
        out[-1] += " The last column names the cells that release %s connects." % args.release
    heads = ["Group", "x (um)", "y (um)", "Flop"] + (["Used in %s" % args.release] if used is not None else [])
    out += [""] + table(heads, group_rows)

    gated = sum(1 for line in flop_rows if line[3] != "none")
    port_text = " and ".join("``%s`` (%d)" % item for item in sorted(roots.items())) if len(roots) > 1 \
        else "``%s``" % next(iter(roots))
    out += ["Each spare flop is clocked from a leaf net of the clock tree, as given in the following table.",
            "The leaf, the cell that drives it and the nearest clock gate above it are traced in the netlist",
            "written from the final database (``%s``), through buffers, inverters and clock gates up to"
            % os.path.basename(args.netlist),
            "%s. The unit is the one whose registers share the leaf, with their counts where" % port_text,
            "units share it. The leaves of %d flops lie below a clock gate, and those of the other %d"
            % (gated, len(flop_rows) - gated),
            "are ungated (gate none)."]
    if inverted:
        out[-1] += " The leaves of %d flops are inverted from the port." % len(inverted)
    out += [""] + table(["Flop", "Leaf net", "Driver", "Clock gate", "Unit"], flop_rows)

    if used is not None:
        cells_by_name = {cell[0]: (key, cell) for key, cells in groups.items() for cell in cells}
        used_rows = []
        for instance in sorted(used, key=lambda name: (order.index(cells_by_name[name][0]), name)):
            key, cell = cells_by_name[instance]
            used_rows.append([instance, cell[1], "%.0f, %.0f" % (cell[2], cell[3]), used[instance]])
        out += ["Release %s connects the spare cells of the following table." % args.release, ""]
        out += table(["Cell", "Master", "x, y (um)", "Use"], used_rows)

        placed = collections.Counter(masters.values())
        taken = collections.Counter(masters[name] for name in used)
        count_rows = [[master, str(placed[master]), str(taken[master]), str(placed[master] - taken[master])]
                      for master in sorted(placed)]
        count_rows.append(["All", str(sum(placed.values())), str(sum(taken.values())),
                           str(sum(placed.values()) - sum(taken.values()))])
        out += ["The spare cells used and left after release %s are counted by type in the following table."
                % args.release, ""]
        out += table(["Cell type", "Placed", "Used", "Left"], count_rows)

    # Register classes against the groups
    faults = []
    if args.free_clock:
        faults += ["spare flop %s hangs behind clock gate %s, not on the free-running clock" % (line[0], line[3])
                   for line in flop_rows if line[3] != "none"]
    rows = []
    if args.def_file:
        registers, die, dbu = read_registers(args.def_file, netlist, masters)
        classes = register_classes(netlist, drivers, loads, registers)
        rows = class_rows(registers, classes, boxes)
        if record is not None:
            record.update(registers=registers, classes=classes, boxes=boxes, die=die, dbu=dbu)
        limit = args.distance_limit
        if limit is not None:
            faults += ["%s: %s lies %.1f um from its nearest group %s, beyond %g um"
                      % (label, name, farthest, group, limit)
                      for label, count, farthest, mean, group, name in rows if farthest > limit]
        out += ["Every register that a metal fix may touch is counted in one class of the following table.",
                "The bank read registers are classed by the macro whose data pin drives them, the report",
                "register holds the flops that drive ``report_data`` and ``report_valid`` through the port",
                "buffers, and every other flop is classed by its unit. Spare flops and scan lockup latches are",
                "left out. A register's distance is taken from its placement point in the final DEF",
                "(``%s``) to the box of its nearest group's cells, as the sum of the x and y distances."
                % os.path.basename(args.def_file)]
        beyond = [row[0] for row in rows if limit is not None and row[2] > limit]
        if len(beyond) > 1:
            out += textwrap.wrap("The farthest registers of %d classes lie beyond the limit of %g um (%s and %s)."
                                 % (len(beyond), limit, ", ".join(beyond[:-1]), beyond[-1]), 96)
        elif beyond:
            out.append("The farthest register of %s lies beyond the limit of %g um." % (beyond[0], limit))
        elif limit is not None:
            out.append("The farthest register of every class lies within the limit of %g um." % limit)
        out += [""] + table(["Class", "Registers", "Farthest (um)", "Mean (um)", "Group of the farthest"],
                            [[label, str(count), "%.0f" % farthest, "%.0f" % mean, group]
                             for label, count, farthest, mean, group, name in rows])

    try:
        with open(args.output, "w") as target:
            target.write("\n".join(out))
    except OSError as error:
        raise Failure("%s" % error)
    print("spare_list: %d groups, %d cells, %d flops on %s, %d gated%s" % (
        len(groups), len(masters), len(flops), ", ".join(sorted(roots)),
        gated,
        ", %d cells used" % len(used) if used is not None else ""))
    if rows:
        worst = max(rows, key=lambda row: row[2])
        print("spare_list: %d registers in %d classes, the farthest %.1f um from a group (%s, %s)"
              % (sum(row[1] for row in rows), len(rows), worst[2], worst[0], worst[5]))
    return faults


if __name__ == "__main__":
    sys.exit(main())
