#!/usr/bin/env python3
# ============================================================================
# spare_list.py
# Spare cell tables for the integration notes
# ============================================================================
"""Write the spare cell groups, their flops' clock leaves and their use as tables.

The clock leaf of each spare flop is traced in the netlist written from the
final database, up through buffers, inverters and clock gates to the clock
port. Exit status 1 when an input is missing or unreadable, a group lacks a
cell of the mix, a spare cell is not in the netlist, a leaf cannot be traced,
or the list of used cells names a cell that is not a spare.
"""

import argparse
import collections
import os
import re
import sys

from unit_map import classify

HEADER = ["instance", "master", "x_um", "y_um"]
USED_HEADER = ["instance", "master", "use"]
NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")

# Clock tree cells, each with its input and output pin
BUFFER = re.compile(r"sg13g2_buf_\w+$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TREE_DEPTH_LIMIT = 64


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


def leaf_units(netlist, loads, leaf):
    """Units of the registers on a leaf, the largest share first."""
    units = collections.Counter()
    for cell, pin in loads.get(leaf, []):
        master = netlist.instances[cell][0]
        if pin != "CLK" or CLOCK_GATE.match(master) or NAME.match(cell):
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


def read_spares(path):
    groups = {}
    masters = {}
    for number, fields in read_table(path, HEADER, 4):
        match = NAME.match(fields[0])
        try:
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            match = None
        if not match:
            raise Failure("%s line %d unreadable" % (path, number))
        key = (int(match.group(1)), int(match.group(2)))
        groups.setdefault(key, []).append((fields[0], fields[1], x, y))
        masters[fields[0]] = fields[1]
    if not groups:
        raise Failure("no spare cell in %s" % path)
    return groups, masters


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spares", help="spares.tsv of the final stage")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--netlist", required=True, help="netlist written from the final database")
    parser.add_argument("--used", help="spare cells that a metal-only change connects "
                                       "(instance, master, use; tab-separated)")
    parser.add_argument("--release", default="1.1", help="release that --used describes")
    args = parser.parse_args()
    try:
        return write_tables(args)
    except Failure as fault:
        print("spare_list: %s" % fault, file=sys.stderr)
        return 1


def write_tables(args):
    groups, masters = read_spares(args.spares)
    mixes = {tuple(sorted(cell[1] for cell in cells)) for cells in groups.values()}
    if len(mixes) != 1:
        raise Failure("the groups do not hold the same cells")
    mix = sorted(mixes.pop())
    counts = {master: mix.count(master) for master in mix}
    used = read_used(args.used, masters) if args.used else None

    # Netlist against the spare list
    netlist = Netlist(args.netlist)
    unlisted = sorted(name for name in netlist.instances if NAME.match(name) and name not in masters)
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
    order = sorted(groups, key=lambda key: (key[1], key[0]))
    group_rows = []
    flops = []
    for column, row in order:
        group = "spare_%d_%d" % (column, row)
        cells = groups[column, row]
        x = [cell[2] for cell in cells]
        y = [cell[3] for cell in cells]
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
        units = leaf_units(netlist, loads, leaf)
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

    try:
        with open(args.output, "w") as target:
            target.write("\n".join(out))
    except OSError as error:
        raise Failure("%s" % error)
    print("spare_list: %d groups, %d cells, %d flops on %s, %d gated%s" % (
        len(groups), len(masters), len(flops), ", ".join(sorted(roots)),
        gated,
        ", %d cells used" % len(used) if used is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
