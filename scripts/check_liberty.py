#!/usr/bin/env python3
# ============================================================================
# check_liberty.py
# Timing models against the final layout's port timing
# ============================================================================
"""Hold a block's Liberty model to the port timing of its final layout.

The port table is written by flow/liberty_check.tcl at one corner. Exit
status 0 when every port group agrees, 1 with the offending groups otherwise.
With --fault-test, broken copies of the inputs are checked and each must fail.
"""

import argparse
import bisect
import os
import re
import sys

# A figure agrees within the larger of 10 ps and 2% of the layout's figure.
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02
FAULT_SHIFT_NS = 0.050
FAULTS_SHOWN = 20

# Port groups by interface, first match wins
GROUPS = [
    ("replay_data", r"replay_data\[\d+\]"),
    ("replay_control", r"replay_(sop|valid|ready|carrier\[\d+\])"),
    ("report", r"report_\w+(\[\d+\])?"),
    ("s_axi", r"s_axi_\w+(\[\d+\])?"),
    ("scan", r"scan_\w+(\[\d+\])?"),
    ("reset", r"rst_\w+"),
]
EXPECTED_GROUPS = [
    ("replay_data", "input"), ("replay_control", "input"), ("replay_control", "output"),
    ("report", "input"), ("report", "output"), ("s_axi", "input"), ("s_axi", "output"),
    ("scan", "input"), ("scan", "output"), ("reset", "input"),
]

DELAY_KINDS = ["output_max", "output_min"]
FIGURE_ORDER = ["setup", "hold", "recovery", "removal", "output_max", "output_min"]
TABLE_KINDS = set(FIGURE_ORDER) | {"clock", "none", "unclocked"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.spans = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^()]*)\)\s*\{)
  | (?P<complex>(?P<complex_name>[A-Za-z_][\w.]*)\s*\((?P<complex_args>[^()]*)\)\s*;)
  | (?P<simple>(?P<simple_name>[A-Za-z_][\w.]*)\s*:\s*(?P<simple_value>"[^"]*"|[^;"\s]+)\s*;)
  | (?P<close>\})
""", re.S | re.X)


def split_args(text):
    args = []
    for match in re.finditer(r'\s*("(?:[^"\\]|\\.)*"|[^,]+?)\s*(?:,|$)', text.replace("\\\n", " ")):
        value = match.group(1).strip()
        if value.startswith('"'):
            value = value[1:-1]
        if value:
            args.append(value)
    return args


def read_liberty(path):
    if not os.path.isfile(path):
        raise CheckError("no Liberty file %s" % path)
    with open(path) as handle:
        text = handle.read()
    root = Group("file", [], 0)
    stack = [root]
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError("%s:%d: unparsed line: %s" % (
                path, line, text[position:].split("\n", 1)[0].strip()[:80]))
        if match.group("open"):
            group = Group(match.group("group"), split_args(match.group("group_args")), line)
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("complex"):
            name = match.group("complex_name")
            stack[-1].complex.setdefault(name, []).append(split_args(match.group("complex_args")))
            stack[-1].spans.setdefault(name, []).append(match.span("complex_args"))
        elif match.group("simple"):
            value = match.group("simple_value")
            stack[-1].attributes[match.group("simple_name")] = value.strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                raise CheckError("%s:%d: unmatched '}'" % (path, line))
            stack.pop()
        line += match.group(0).count("\n")
        position = match.end()
    if len(stack) != 1:
        raise CheckError("%s: group %s at line %d is not closed" % (path, stack[-1].kind, stack[-1].line))
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise CheckError("%s: %d library groups" % (path, len(libraries)))
    return text, libraries[0]


def numbers(strings, where):
    values = []
    for text in strings:
        for word in text.split(","):
            try:
                values.append(float(word))
            except ValueError:
                raise CheckError("%s: not a number: %r" % (where, word))
    if not values:
        raise CheckError("%s: empty table" % where)
    return values


# ----------------------------------------------------------------------------
# Model figures
# ----------------------------------------------------------------------------
class Table:
    """One lookup table with its variables, indices and values."""

    def __init__(self, group, templates, where):
        self.group = group
        self.where = where
        template = templates.get(group.name())
        if template is None:
            raise CheckError("%s: no template %s" % (where, group.name()))
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.attributes.get("variable_%d" % axis)
            if variable is None:
                break
            index = group.complex.get("index_%d" % axis) or template.complex.get("index_%d" % axis)
            if not index:
                raise CheckError("%s: no index_%d" % (where, axis))
            self.variables.append(variable)
            self.indices.append(numbers(index[0], where))
        if not self.variables:
            raise CheckError("%s: table without variables" % where)
        if "values" not in group.complex:
            raise CheckError("%s: empty table" % where)
        self.values = numbers(group.complex["values"][0], where)
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size:
            raise CheckError("%s: %d values for a %s table" % (
                where, len(self.values), "x".join(str(len(index)) for index in self.indices)))

    def lookup(self, point):
        """Linear in each variable, extrapolated past the ends as STA does."""
        for variable in self.variables:
            if variable not in point:
                raise CheckError("%s: no value for %s" % (self.where, variable))
        weights = [(0, 1.0)]
        stride = len(self.values)
        for variable, index in zip(self.variables, self.indices):
            stride //= len(index)
            value = point[variable]
            if len(index) == 1:
                steps = [(0, 1.0)]
            else:
                low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
                share = (value - index[low]) / (index[low + 1] - index[low])
                steps = [(low, 1.0 - share), (low + 1, share)]
            weights = [(offset + position * stride, weight * part)
                       for offset, weight in weights for position, part in steps]
        return sum(self.values[offset] * weight for offset, weight in weights)


def pins_of(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def model_figures(library, path, transition, load):
    """{port: {'direction', 'clock', 'figures': {(kind, clock, edge): (value, table)}}}"""
    units = (library.attributes.get("time_unit"), library.complex.get("capacitive_load_unit"))
    if units[0] != "1ns" or not units[1] or [word.lower() for word in units[1][0]] != ["1", "pf"]:
        raise CheckError("%s: units %s, not ns and pF" % (path, units))
    templates = {group.name(): group for group in library.groups("lu_table_template")}
    cells = library.groups("cell")
    if len(cells) != 1:
        raise CheckError("%s: %d cells, one expected" % (path, len(cells)))
    ports = {}
    for pin in pins_of(cells[0]):
        name = pin.name()
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckError("%s:%d: pin %s has direction %s" % (path, pin.line, name, direction))
        entry = {"direction": direction, "clock": pin.attributes.get("clock") == "true",
                 "figures": {}}
        ports[name] = entry
        if entry["clock"]:
            continue
        late = {}
        for timing in pin.groups("timing"):
            where = "%s:%d: %s" % (path, timing.line, name)
            kind = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin")
            if direction == "input":
                check = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind)
                if not check:
                    raise CheckError("%s: timing type %s is not covered" % (where, kind))
                figure = check.group(1)
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            else:
                if kind not in ("rising_edge", "falling_edge"):
                    raise CheckError("%s: timing type %s is not covered" % (where, kind))
                # The writer puts the early arcs in the groups with an
                # sdf_cond, the late ones in the groups without.
                figure = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                late[clock] = late.get(clock, 0) + (figure == "output_max")
            for edge, table_kind in tables.items():
                groups = timing.groups(table_kind)
                if len(groups) != 1:
                    raise CheckError("%s: %d %s tables" % (where, len(groups), table_kind))
                table = Table(groups[0], templates, "%s %s %s" % (where, kind, table_kind))
                # Delay tables count the port's own capacitance into the load,
                # as a top level's STA does when it reads the model.
                capacitance = float(pin.attributes.get(
                    "%s_capacitance" % edge, pin.attributes.get("capacitance", "0")))
                point = {"related_pin_transition": transition,
                         "constrained_pin_transition": transition,
                         "input_net_transition": transition,
                         "total_output_net_capacitance": load + capacitance}
                key = (figure, clock, edge)
                if key in entry["figures"]:
                    raise CheckError("%s: a second %s arc from %s" % (where, figure, clock))
                entry["figures"][key] = (table.lookup(point), table)
        for clock, count in late.items():
            if count != 1:
                raise CheckError("%s: %s has %d late arcs from %s" % (path, name, count, clock))
            for edge in ("rise", "fall"):
                if ("output_min", clock, edge) not in entry["figures"]:
                    entry["figures"][("output_min", clock, edge)] = entry["figures"][("output_max", clock, edge)]
    if not ports:
        raise CheckError("%s: no pins" % path)
    return ports


# ----------------------------------------------------------------------------
# Layout table
# ----------------------------------------------------------------------------
def read_table(path):
    if not os.path.isfile(path):
        raise CheckError("no port table %s" % path)
    header = {}
    rows = []
    end = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        if end is not None:
            raise CheckError("%s: text after the end line" % where)
        if line.startswith("#"):
            words = line[1:].split()
            if words[:1] == ["end"]:
                if len(words) != 3 or words[2] != "rows" or not words[1].isdigit():
                    raise CheckError("%s: unparsed end line" % where)
                end = int(words[1])
            elif len(words) >= 2 and re.fullmatch(r"[a-z_]+", words[0]):
                header[words[0]] = words[1:]
            continue
        fields = line.split()
        if len(fields) != 8 or fields[1] not in TABLE_KINDS:
            raise CheckError("%s: unparsed line: %s" % (where, line.strip()[:80]))
        port, kind, edge, clock, value, transition, load, derate = fields
        try:
            row = {"port": port, "kind": kind, "edge": edge, "clock": clock, "derate": derate,
                   "value": None if value == "-" else float(value),
                   "transition": float(transition) if transition != "-" else None,
                   "load": float(load) if load != "-" else None, "where": where}
        except ValueError:
            raise CheckError("%s: unparsed line: %s" % (where, line.strip()[:80]))
        if kind in FIGURE_ORDER and (row["value"] is None or edge not in ("rise", "fall")):
            raise CheckError("%s: %s row without a value or edge" % (where, kind))
        rows.append(row)
    if end is None:
        raise CheckError("%s: no end line, the table is cut short" % path)
    if end != len(rows):
        raise CheckError("%s: %d rows, the end line says %d" % (path, len(rows), end))
    if not rows:
        raise CheckError("%s: empty table" % path)
    for key, unit in (("input_transition", "ns"), ("output_load", "pF")):
        if key not in header or header[key][1:] != [unit]:
            raise CheckError("%s: no %s in %s in the header" % (path, key, unit))
    transition = float(header["input_transition"][0])
    load = float(header["output_load"][0])

    # Every row under the same conditions, and the derates as the models
    # define their arcs
    for row in rows:
        if row["kind"] == "clock":
            continue
        if row["transition"] != transition:
            raise CheckError("%s: transition %s, not %s" % (row["where"], row["transition"], transition))
        output = row["kind"] in DELAY_KINDS
        if output and row["load"] != load:
            raise CheckError("%s: load %s, not %s" % (row["where"], row["load"], load))
        if row["kind"] in FIGURE_ORDER and row["derate"] != ("none" if output else "sdc"):
            raise CheckError("%s: derate %s does not match the model's arcs" % (row["where"], row["derate"]))
    return header, rows, transition, load


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def worse(kind, value, other):
    return value < other if kind == "output_min" else value > other


def compare(liberty_path, table_path, quiet=False):
    """The offending groups and faults, and the model figures that decide each group."""
    text, library = read_liberty(liberty_path)
    _, rows, transition, load = read_table(table_path)
    model = model_figures(library, liberty_path, transition, load)

    faults = []
    layout = {}
    for row in rows:
        entry = layout.setdefault(row["port"], {"kinds": set(), "figures": {}})
        entry["kinds"].add(row["kind"])
        if row["kind"] in FIGURE_ORDER:
            key = (row["kind"], row["clock"], row["edge"])
            if key in entry["figures"]:
                faults.append("%s: %s is given twice" % (row["where"], " ".join(key)))
            entry["figures"][key] = row["value"]

    # Ports and arcs on both sides
    for port in sorted(set(model) - set(layout)):
        faults.append("port %s is in the model but not in the layout's table" % port)
    for port in sorted(set(layout) - set(model)):
        faults.append("port %s is in the layout's table but not in the model" % port)
    for port in sorted(set(model) & set(layout)):
        if model[port]["clock"] != ("clock" in layout[port]["kinds"]):
            faults.append("port %s is a clock on one side only" % port)
            continue
        for key in sorted(set(model[port]["figures"]) - set(layout[port]["figures"])):
            faults.append("port %s: the model has %s from %s (%s) that the layout has not" % ((port,) + key))
        for key in sorted(set(layout[port]["figures"]) - set(model[port]["figures"])):
            faults.append("port %s: the layout has %s from %s (%s) that the model has not" % ((port,) + key))

    # Worst figure of each group, direction and clock on both sides
    groups = {}
    for port in sorted(set(model) & set(layout)):
        if model[port]["clock"]:
            continue
        name = group_of(port)
        if name is None:
            faults.append("port %s belongs to no group" % port)
            continue
        direction = model[port]["direction"]
        for key in set(model[port]["figures"]) & set(layout[port]["figures"]):
            kind, clock, edge = key
            group = groups.setdefault((name, direction, clock), {"ports": set(), "figures": {}})
            group["ports"].add(port)
            model_value, table = model[port]["figures"][key]
            layout_value = layout[port]["figures"][key]
            figure = group["figures"].setdefault(kind, {})
            if "model" not in figure or worse(kind, model_value, figure["model"]):
                figure.update(model=model_value, table=table, decided_by="%s %s" % (port, edge))
            if "layout" not in figure or worse(kind, layout_value, figure["layout"]):
                figure.update(layout=layout_value, layout_decided_by="%s %s" % (port, edge))
    for name, direction in EXPECTED_GROUPS:
        if not any(key[:2] == (name, direction) for key in groups):
            faults.append("group %s %s has no figure" % (name, direction))

    offending = []
    if not quiet:
        print("%s against %s" % (liberty_path, table_path))
        print("transition %.4f ns, load %.4f pF, tolerance the larger of %.0f ps and %.0f%% "
              "of the layout's figure" % (transition, load, TOLERANCE_NS * 1000, TOLERANCE_SHARE * 100))
        print("%-15s %-6s %-9s %5s  %s" % ("group", "dir", "clock", "ports",
                                           "figure model/layout diff (tolerance), ns"))
    for key in sorted(groups):
        group = groups[key]
        words = []
        passed = True
        for kind in FIGURE_ORDER:
            if kind not in group["figures"]:
                continue
            figure = group["figures"][kind]
            difference = figure["model"] - figure["layout"]
            tolerance = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(figure["layout"]))
            figure["difference"] = difference
            figure["tolerance"] = tolerance
            ok = abs(difference) <= tolerance
            passed = passed and ok
            words.append("%s %.4f/%.4f %+.4f (%.4f)%s" % (
                kind, figure["model"], figure["layout"], difference, tolerance,
                "" if ok else " OVER at %s/%s" % (figure["decided_by"], figure["layout_decided_by"])))
        if not passed:
            offending.append("%s %s %s" % key)
        if not quiet:
            print("%-15s %-6s %-9s %5d  %s  %s" % (key + (len(group["ports"]), "  ".join(words),
                                                   "PASS" if passed else "FAIL")))
    return offending, faults, groups, text


def report(offending, faults):
    for fault in faults[:FAULTS_SHOWN]:
        print("FAULT " + fault)
    if len(faults) > FAULTS_SHOWN:
        print("FAULT ... and %d more" % (len(faults) - FAULTS_SHOWN))
    if offending or faults:
        print("FAIL: %s" % ", ".join(offending + (["%d faults" % len(faults)] if faults else [])))
        return 1
    print("PASS")
    return 0


def verdict(liberty_path, table_path):
    try:
        offending, faults, _, _ = compare(liberty_path, table_path)
    except CheckError as error:
        offending, faults = [], [str(error)]
    return offending, faults


def check(liberty_path, table_path):
    return report(*verdict(liberty_path, table_path))


# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------
def shifted_table(text, table, shift):
    """The Liberty text with every value of one table moved by shift."""
    start, end = table.group.spans["values"][0]
    values = re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?",
                    lambda match: "%.5f" % (float(match.group(0)) + shift), text[start:end])
    return text[:start] + values + text[end:]


def fault_test(liberty_path, table_path, folder):
    try:
        _, _, groups, text = compare(liberty_path, table_path, quiet=True)
    except CheckError as error:
        print("FAULT TEST FAIL: the inputs cannot be checked at all: %s" % error)
        return 1

    # The passing figure with the smallest tolerance, moved 50 ps the worse way
    choices = []
    for key, group in sorted(groups.items()):
        for kind, figure in group["figures"].items():
            shift = -FAULT_SHIFT_NS if kind == "output_min" else FAULT_SHIFT_NS
            if (abs(figure["difference"]) <= figure["tolerance"]
                    and abs(figure["difference"] + shift) > figure["tolerance"]):
                choices.append((figure["tolerance"], key, kind, shift, figure))
    if not choices:
        print("FAULT TEST FAIL: no group figure that a 50 ps shift would break")
        return 1
    choices.sort(key=lambda choice: choice[0])
    _, key, kind, shift, figure = choices[0]
    group_name = "%s %s %s" % key

    os.makedirs(folder, exist_ok=True)
    stem = os.path.splitext(os.path.basename(liberty_path))[0]
    broken_liberty = os.path.join(folder, stem + "_shifted.lib")
    with open(broken_liberty, "w") as handle:
        handle.write(shifted_table(text, figure["table"], shift))
    print("Fault 1: %s of group %s, arc of %s (%s) moved by %+.0f ps in %s" % (
        kind, group_name, figure["decided_by"], figure["table"].where, shift * 1000, broken_liberty))
    offending, faults = verdict(broken_liberty, table_path)
    report(offending, faults)
    caught = [group_name in offending]

    # The rows of one group left out of the table
    pattern = dict(GROUPS)[key[0]]
    broken_table = os.path.join(folder, os.path.basename(table_path) + ".short")
    with open(table_path) as handle:
        lines = handle.read().split("\n")
    kept = [line for line in lines
            if line.startswith("#") or not line or not re.fullmatch(pattern, line.split()[0])]
    count = sum(1 for line in kept if line and not line.startswith("#"))
    kept = [("# end %d rows" % count) if line.startswith("# end ") else line for line in kept]
    with open(broken_table, "w") as handle:
        handle.write("\n".join(kept))
    print("Fault 2: every row of group %s left out of %s" % (key[0], broken_table))
    caught.append(check(liberty_path, broken_table) == 1)

    # A line that no Liberty reader takes
    broken_syntax = os.path.join(folder, stem + "_syntax.lib")
    with open(broken_syntax, "w") as handle:
        handle.write(text.replace("delay_model", "delay_model ??", 1))
    print("Fault 3: an unparsable line in %s" % broken_syntax)
    caught.append(check(broken_syntax, table_path) == 1)

    missing = os.path.join(folder, "missing.ports")
    print("Fault 4: no table at %s" % missing)
    caught.append(check(liberty_path, missing) == 1)

    if all(caught):
        print("FAULT TEST PASS: the check failed on all %d broken inputs" % len(caught))
        return 0
    print("FAULT TEST FAIL: faults %s were not caught" % ", ".join(
        str(number + 1) for number, ok in enumerate(caught) if not ok))
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", help="the block's Liberty model at one corner")
    parser.add_argument("table", help="the port table of the same corner")
    parser.add_argument("--fault-test", action="store_true")
    parser.add_argument("--fault-dir", default="build/libcheck/fault")
    args = parser.parse_args()
    if args.fault_test:
        return fault_test(args.liberty, args.table, args.fault_dir)
    return check(args.liberty, args.table)


if __name__ == "__main__":
    sys.exit(main())
