#!/usr/bin/env python3
# ============================================================================
# compare_spef.py
# Net capacitance of two extractions of one layout
# ============================================================================
"""Compare the capacitance of the same nets in two SPEF files.

The first file is the reference (for example the layout without fill), the
second the one compared with it. Totals are given over all common nets,
for a list of nets apart (--nets), and with a routed DEF (--def) by clock
and signal nets and by the layer that carries most of a net's wire length.
Exit status 1 when either file cannot be read whole. With --fault-test,
damaged copies of the first file must each be refused.
"""

import argparse
import os
import re
import shutil
import sys
import tempfile
from collections import defaultdict

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SUM_TOLERANCE = 1e-3


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
class Extraction:
    """Total, ground and coupling capacitance of every net, in fF."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure("no SPEF %s" % path)
        self.path = path
        self.scale = None
        self.names = {}
        self.total = {}
        self.ground = {}
        self.coupling = {}
        self.read()
        if not self.total:
            raise Failure("%s holds no net" % path)

    def fail(self, number, text):
        raise Failure("%s line %d: %s" % (self.path, number, text))

    def name(self, token, number):
        if token.startswith("*"):
            if token[1:] not in self.names:
                self.fail(number, "net %s is not in the name map" % token)
            return self.names[token[1:]]
        return plain(token)

    def number(self, token, number):
        try:
            return float(token)
        except ValueError:
            self.fail(number, "%r is not a number" % token)

    def read(self):
        section = None
        net = None
        listed = 0.0
        with open(self.path, errors="replace") as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                word = fields[0]
                if word == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in UNITS:
                        self.fail(number, "capacitance unit not understood")
                    self.scale = self.number(fields[1], number) * UNITS[fields[2].upper()]
                elif word == "*NAME_MAP":
                    section = "names"
                elif word in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif word == "*D_NET":
                    if net is not None:
                        self.fail(number, "net %s has no *END" % net)
                    if self.scale is None:
                        self.fail(number, "a net before the capacitance unit")
                    if len(fields) != 3:
                        self.fail(number, "net header not understood")
                    net = self.name(fields[1], number)
                    if net in self.total:
                        self.fail(number, "net %s given twice" % net)
                    self.total[net] = self.number(fields[2], number) * self.scale
                    self.ground[net] = 0.0
                    self.coupling[net] = 0.0
                    listed = 0.0
                    section = "net"
                elif word == "*END":
                    if net is None:
                        self.fail(number, "*END outside a net")
                    if abs(listed * self.scale - self.total[net]) > SUM_TOLERANCE * max(self.total[net], 1e-3):
                        self.fail(number, "net %s lists %.6g fF against its total of %.6g fF"
                                  % (net, listed * self.scale, self.total[net]))
                    net = None
                    section = "between"
                elif word in ("*CONN", "*RES", "*INDUC"):
                    if net is None:
                        self.fail(number, "%s outside a net" % word)
                    section = word[1:].lower()
                elif word == "*CAP":
                    if net is None:
                        self.fail(number, "*CAP outside a net")
                    section = "cap"
                elif section == "names":
                    if len(fields) != 2 or not word.startswith("*"):
                        self.fail(number, "name map entry not understood")
                    self.names[word[1:]] = plain(fields[1])
                elif section == "cap":
                    if len(fields) == 3:
                        value = self.number(fields[2], number)
                        self.ground[net] += value * self.scale
                    elif len(fields) == 4:
                        value = self.number(fields[3], number)
                        self.coupling[net] += value * self.scale
                    else:
                        self.fail(number, "capacitor not understood")
                    listed += value
                elif section == "res":
                    if len(fields) != 4:
                        self.fail(number, "resistor not understood")
                    self.number(fields[3], number)
                elif section in ("conn", "ports", "induc") or word.startswith("*"):
                    continue
                else:
                    self.fail(number, "line not understood")
        if net is not None:
            raise Failure("%s ends inside net %s" % (self.path, net))
        if self.scale is None:
            raise Failure("%s gives no capacitance unit" % self.path)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def net_classes(path):
    """Clock or signal, and the layer of most routed length, of each net."""
    if not os.path.isfile(path):
        raise Failure("no DEF %s" % path)
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    route = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(.*)")
    classes = {}
    lengths = defaultdict(lambda: defaultdict(int))
    inside = False
    net = None
    with open(path, errors="replace") as source:
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                net = plain(text.split()[1])
                classes[net] = "signal"
            if net is None:
                continue
            if "+ USE CLOCK" in text:
                classes[net] = "clock"
            found = route.search(text)
            if not found or "RECT" in found.group(2):
                continue
            points = point.findall(found.group(2))
            if len(points) < 2:
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            lengths[net][found.group(1)] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    if not classes:
        raise Failure("%s holds no routed net" % path)
    layers = {}
    for net, by_layer in lengths.items():
        layers[net] = max(by_layer, key=by_layer.get)
    return classes, layers


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def summary(label, nets, before, after):
    reference = sum(before.total[n] for n in nets)
    compared = sum(after.total[n] for n in nets)
    changed = sum(1 for n in nets if abs(after.total[n] - before.total[n]) > 1e-6)
    ratio = (compared / reference - 1.0) * 100.0 if reference else 0.0
    return "%-16s %7d %14.3f %14.3f %+12.3f %+9.3f%% %8d" % (
        label, len(nets), reference, compared, compared - reference, ratio, changed)


def compare(before, after, classes, layers, listed, count):
    common = sorted(set(before.total) & set(after.total))
    if not common:
        raise Failure("the two files have no net in common")
    print("compare_spef: %s (reference) against %s" % (before.path, after.path))
    print("compare_spef: %d nets in common, %d only in the reference, %d only in the other"
          % (len(common), len(set(before.total) - set(after.total)),
             len(set(after.total) - set(before.total))))
    print()
    print("Capacitance of the common nets in fF, totals with coupling counted at both nets:")
    header = "%-16s %7s %14s %14s %12s %10s %8s" % (
        "Nets", "Count", "Reference", "Compared", "Change", "Change", "Changed")
    print(header)
    print("-" * len(header))
    print(summary("all", common, before, after))
    groups = defaultdict(list)
    if listed:
        for net in common:
            groups["listed " + ("yes" if net in listed else "no")].append(net)
    if classes:
        for net in common:
            groups["class " + classes.get(net, "unrouted")].append(net)
        for net in common:
            groups["layer " + layers.get(net, "none")].append(net)
    for label in sorted(groups, key=lambda g: (g.split()[0], LAYERS.index(g.split()[1])
                                               if g.split()[1] in LAYERS else len(LAYERS))):
        print(summary(label, groups[label], before, after))
    print()
    ground_before = sum(before.ground[n] for n in common)
    ground_after = sum(after.ground[n] for n in common)
    coupling_before = sum(before.coupling[n] for n in common)
    coupling_after = sum(after.coupling[n] for n in common)
    print("Ground and coupling parts of the common nets in fF:")
    print("%-16s %14s %14s %12s" % ("Part", "Reference", "Compared", "Change"))
    print("%-16s %14.3f %14.3f %+12.3f" % ("ground", ground_before, ground_after,
                                           ground_after - ground_before))
    print("%-16s %14.3f %14.3f %+12.3f" % ("coupling", coupling_before, coupling_after,
                                           coupling_after - coupling_before))
    print()
    kinds = sorted(set(classes.get(n, "unrouted") for n in common)) if classes else ["all"]
    for kind in kinds:
        nets = [n for n in common if not classes or classes.get(n, "unrouted") == kind]
        nets.sort(key=lambda n: abs(after.total[n] - before.total[n]), reverse=True)
        print("Largest changes, %s nets, in fF:" % kind)
        print("%-48s %-10s %10s %10s %10s %8s" % ("Net", "Layer", "Reference", "Compared",
                                                  "Change", "Change"))
        for net in nets[:count]:
            reference = before.total[net]
            change = after.total[net] - reference
            print("%-48s %-10s %10.4f %10.4f %+10.4f %+7.2f%%" % (
                net[:48], layers.get(net, "-"), reference, after.total[net], change,
                change / reference * 100.0 if reference else 0.0))
        print()


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
def fault_test(path):
    """Damaged copies of a SPEF, each of which must be refused."""
    with open(path, errors="replace") as source:
        lines = source.read().split("\n")
    first_net = next((i for i, line in enumerate(lines) if line.startswith("*D_NET")), None)
    first_cap = next((i for i, line in enumerate(lines)
                      if i > (first_net or 0) and len(line.split()) == 3
                      and line.split()[0].isdigit()), None)
    if first_net is None or first_cap is None:
        raise Failure("%s has no net with a capacitor to damage" % path)
    cap_fields = lines[first_cap].split()
    faults = {
        "cut inside a net": lines[:first_cap + 1],
        "capacitor value not a number": lines[:first_cap] + [
            " ".join(cap_fields[:2] + ["0.0x1"])] + lines[first_cap + 1:],
        "capacitor value changed": lines[:first_cap] + [
            " ".join(cap_fields[:2] + ["%.6g" % (float(cap_fields[2]) * 10.0 + 1e-3)])]
        + lines[first_cap + 1:],
        "no capacitance unit": [line for line in lines if not line.startswith("*C_UNIT")],
        "empty file": [],
    }
    folder = tempfile.mkdtemp(prefix="compare_spef_")
    missed = 0
    try:
        for label, damaged in faults.items():
            copy = os.path.join(folder, "damaged.spef")
            with open(copy, "w") as target:
                target.write("\n".join(damaged))
            try:
                Extraction(copy)
            except Failure as error:
                print("compare_spef: refused (%s): %s" % (label, str(error).replace(copy, "copy")))
                continue
            print("compare_spef: MISSED, read without complaint (%s)" % label)
            missed += 1
        try:
            Extraction(os.path.join(folder, "missing.spef"))
            print("compare_spef: MISSED, read without complaint (missing file)")
            missed += 1
        except Failure as error:
            print("compare_spef: refused (missing file): %s" % error)
    finally:
        shutil.rmtree(folder)
    Extraction(path)
    print("compare_spef: the undamaged file reads whole")
    print("compare_spef: %d of %d damaged copies refused" % (len(faults) + 1 - missed, len(faults) + 1))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("reference", help="SPEF of the reference extraction")
    parser.add_argument("compared", nargs="?", help="SPEF compared with it")
    parser.add_argument("--def", dest="def_file", help="routed DEF for net classes and layers")
    parser.add_argument("--nets", help="file whose first column names nets to total apart")
    parser.add_argument("--top", type=int, default=8, help="nets listed per class")
    parser.add_argument("--fault-test", action="store_true",
                        help="refuse damaged copies of the reference")
    args = parser.parse_args()
    try:
        if args.fault_test:
            return fault_test(args.reference)
        if not args.compared:
            raise Failure("a second SPEF is needed")
        before = Extraction(args.reference)
        after = Extraction(args.compared)
        classes, layers = net_classes(args.def_file) if args.def_file else ({}, {})
        listed = set()
        if args.nets:
            if not os.path.isfile(args.nets):
                raise Failure("no net list %s" % args.nets)
            with open(args.nets) as source:
                listed = {plain(line.split()[0]) for line in source if line.strip()}
        compare(before, after, classes, layers, listed, args.top)
    except (Failure, OSError) as error:
        print("compare_spef: FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
