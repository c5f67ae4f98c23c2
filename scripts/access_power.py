#!/usr/bin/env python3
# ============================================================================
# access_power.py
# SRAM macro power counted by accesses on the workload
# ============================================================================
"""SRAM macro power counted by accesses on the sign-off's power workload.

The sign-off's power analysis prices each clock edge of a macro by the
state of its enables, which it takes as independent signals, so a macro that
reads or writes in most cycles is counted low. The workload therefore runs
again on the RTL with a counter on each port of the kit's macro models, and
each counted edge and input toggle is priced by the typical Liberty.
"""

import argparse
import copy
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CLOCK_GATE = os.path.join(PROJECT, "tests", "scan", "sg13g2_slgcp_1.v")
COUNTER_FILES = [os.path.join(PROJECT, "tests", "power", name)
                 for name in ("npd_access_pkg.sv", "npd_access_count.sv")]
CORE_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Pin groups of the counter, each the Liberty pin PORT_GROUP
FUNCTIONAL_GROUPS = ("ADDR", "DIN", "BM", "MEN", "WEN", "REN", "DLY")
BIST_GROUPS = ("BIST_ADDR", "BIST_DIN", "BIST_BM", "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_EN")

# A window counted here and the sign-off's may differ by the clock edges at
# its ends
WINDOW_SLACK_NS = 20.0


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!&|^*+\'-]+(?:\[[0-9:]+\])?|[(){};:,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind, argument=None):
        return [child for child in self.children
                if child.kind == kind and (argument is None or child.arguments[:1] == [argument])]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    """Group tree of a Liberty file: groups, simple and complex attributes."""
    try:
        words = tokens_of(open(path).read())
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise Failure("%s: unbalanced braces" % path)
            index += 1
        elif index + 2 < len(words) and words[index + 1] == ":":
            # A simple attribute's value is one token, and its semicolon may
            # be left out at the end of a line
            stack[-1].attributes[word] = words[index + 2].strip('"')
            index += 4 if index + 3 < len(words) and words[index + 3] == ";" else 3
        elif index + 1 < len(words) and words[index + 1] == "(":
            close = words.index(")", index)
            arguments = [value.strip('"') for value in words[index + 2:close] if value != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(word, arguments)
                index = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
        else:
            index += 1
    if len(stack) != 1:
        raise Failure("%s: unbalanced braces" % path)
    return root


def evaluate(expression, values):
    """Value of a Liberty boolean expression; every pin must have a value."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&|^*+()']", expression)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        if position >= len(words):
            raise Failure("cannot read when %r" % expression)
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "!":
            value = not primary()
        elif word == "(":
            value = alternatives()
            if take() != ")":
                raise Failure("unbalanced parentheses in when %r" % expression)
        elif word in ("0", "1"):
            value = word == "1"
        elif word in values:
            value = bool(values[word])
        else:
            raise Failure("when %r names %s, which is not counted" % (expression, word))
        while peek() == "'":
            take()
            value = not value
        return value

    def terms():
        value = primary()
        while peek() in ("&", "*", "^"):
            operator = take()
            right = primary()
            value = (value ^ right) if operator == "^" else (value and right)
        return value

    def alternatives():
        value = terms()
        while peek() in ("|", "+"):
            take()
            value = terms() or value
        return value

    result = alternatives()
    if position != len(words):
        raise Failure("cannot read when %r" % expression)
    return result


def scalar(group, path):
    """Value of a rise_power or fall_power group, which must be a scalar."""
    if group.arguments[:1] != ["scalar"]:
        raise Failure("%s: %s(%s) is a table; only scalar entries are priced"
                      % (path, group.kind, ",".join(group.arguments)))
    values = group.attributes.get("values")
    try:
        return float(values[0])
    except (TypeError, IndexError, ValueError):
        raise Failure("%s: unreadable %s values %r" % (path, group.kind, values))


def energy_tables(pin, path):
    """(when, energy of a rise, energy of a fall) of each internal_power
    group of a pin, in Liberty units."""
    entries = []
    for power in pin.find("internal_power"):
        rise = power.find("rise_power")
        fall = power.find("fall_power")
        entries.append((power.attributes.get("when"),
                        scalar(rise[0], path) if rise else 0.0,
                        scalar(fall[0], path) if fall else 0.0))
    return entries


def priced(entries, values, label):
    """Energy of one event under a state: the entry whose when holds, or the
    one without a condition."""
    found = [entry for entry in entries if entry[0] is not None and evaluate(entry[0], values)]
    if len(found) > 1:
        raise Failure("%s: %d internal power entries hold in one state" % (label, len(found)))
    if not found:
        found = [entry for entry in entries if entry[0] is None]
    return (found[0][1], found[0][2]) if found else (0.0, 0.0)


def bus_bits(name):
    match = re.match(r"(\w+)\[(\d+)(?::(\d+))?\]$", name)
    if not match:
        return name, None
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) else high
    return match.group(1), range(min(high, low), max(high, low) + 1)


def read_macro_liberty(macro, corner="typ_1p20V_25C"):
    """Energy unit, leakage and the internal power entries of every pin of a
    macro's Liberty, a bus taken as one pin when all its bits agree."""
    path = os.path.join(KIT, "sg13g2_sram", "lib", "%s_%s.lib" % (macro, corner))
    root = parse_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failure("%s: %d library groups" % (path, len(libraries)))
    library = libraries[0]
    cells = library.find("cell", macro)
    if len(cells) != 1:
        raise Failure("%s holds no cell %s" % (path, macro))
    cell = cells[0]

    # Energy unit: capacitance unit times the square of the voltage unit
    load = library.attributes.get("capacitive_load_unit")
    volts = re.match(r"([\d.]+)\s*[vV]$", library.attributes.get("voltage_unit", ""))
    farads = {"ff": 1e-15, "pf": 1e-12}
    if not load or len(load) != 2 or load[1].lower() not in farads or not volts:
        raise Failure("%s: cannot read the capacitance and voltage units" % path)
    joules = float(load[0]) * farads[load[1].lower()] * float(volts.group(1)) ** 2
    watts = re.match(r"([\d.]+)\s*(pW|nW|uW|mW)$", library.attributes.get("leakage_power_unit", ""))
    if not watts or "cell_leakage_power" not in cell.attributes:
        raise Failure("%s: cannot read the leakage of %s" % (path, macro))
    leakage = float(cell.attributes["cell_leakage_power"]) * float(watts.group(1)) * \
        {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[watts.group(2)]

    pins = {}
    bits = {}
    for group in cell.children:
        members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
        if group.kind == "bus":
            bits.setdefault(group.arguments[0], {})
        for member in members:
            name, span = bus_bits(member.arguments[0])
            entries = energy_tables(member, path)
            if span is None:
                pins[name] = entries
            elif entries:
                for bit in span:
                    bits.setdefault(name, {})[bit] = entries
    for name, table in bits.items():
        distinct = {repr(entries) for entries in table.values()}
        if len(distinct) > 1:
            raise Failure("%s: the bits of %s differ in internal power" % (path, name))
        pins[name] = next(iter(table.values())) if table else []
    return {"path": path, "joules": joules, "leakage_w": leakage, "pins": pins}


# ----------------------------------------------------------------------------
# Macro ports and the counter binding
# ----------------------------------------------------------------------------
def macro_ports(macro):
    """Ports of a macro's kit model, with address and data widths."""
    path = os.path.join(KIT, "sg13g2_sram", "verilog", macro + ".v")
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    widths = {}
    for match in re.finditer(r"^\s*input\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M):
        widths[match.group(3)] = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
    ports = []
    for letter in sorted({name[0] for name in widths if re.match(r"^[A-Z]_CLK$", name)}):
        needed = ["%s_%s" % (letter, name) for name in ("CLK", "BIST_CLK") + FUNCTIONAL_GROUPS + BIST_GROUPS]
        missing = [name for name in needed if name not in widths]
        if missing:
            raise Failure("%s: port %s lacks %s" % (path, letter, " ".join(missing)))
        ports.append({"letter": letter, "address": widths[letter + "_ADDR"], "data": widths[letter + "_DIN"]})
    if not ports:
        raise Failure("%s: no port with a clock pin" % path)
    return ports


def write_binds(macros, path):
    lines = ["// Access counters on every port of the release's SRAM macros", ""]
    for macro in macros:
        for port in macro_ports(macro):
            letter = port["letter"]
            pins = ["clk", "men", "wen", "ren", "addr", "din", "bm", "dly", "bist_clk", "bist_en", "bist_men",
                    "bist_wen", "bist_ren", "bist_addr", "bist_din", "bist_bm"]
            connections = ",\n".join("  .%-9s (%s_%s)" % (pin, letter, pin.upper()) for pin in pins)
            lines.append('bind %s npd_access_count #(.PORT("%s"), .ADDR_W(%d), .DATA_W(%d)) u_access_%s (\n%s\n);'
                         % (macro, letter, port["address"], port["data"], letter.lower(), connections))
            lines.append("")
    open(path, "w").write("\n".join(lines))


def counter_sources(macros, folder):
    """Files that add the counters to a simulation of the release."""
    for path in [CLOCK_GATE] + COUNTER_FILES:
        if not os.path.exists(path):
            raise Failure("missing %s" % path)
    binds = os.path.join(folder, "npd_access_binds.sv")
    write_binds(macros, binds)
    return COUNTER_FILES + [binds]


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
def instance_of(path):
    """Macro instance inside the design from a counter's scope."""
    name = path.replace("\\", "").replace(" ", "")
    name = re.sub(r"\.u_access_[a-z]$", "", name)
    if ".dut." not in name:
        raise Failure("counter %s is not inside the bench's dut" % path)
    return name.split(".dut.", 1)[1]


def match_instances(counted, table):
    """Table name of each counted macro. Names are compared with every run
    of other characters than letters and digits taken as one separator, since
    the netlist may write a hierarchy with other separators than the RTL."""
    def key(name):
        return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
    keyed = {}
    for name in table:
        keyed.setdefault(key(name), []).append(name)
    matched = {}
    unmatched = []
    for name in counted:
        names = keyed.get(key(name), [])
        if len(names) == 1:
            matched[name] = names[0]
        else:
            unmatched.append(name)
    left = sorted(set(table) - set(matched.values()))
    if unmatched or left:
        raise Failure("macros counted and in the power table differ: %s"
                      % " ".join(["not in the table " + name for name in sorted(unmatched)] +
                                 ["not counted " + name for name in left]))
    return matched


def read_counts(text):
    """Counts of every macro port from a run's log."""
    counts = {}
    for line in text.splitlines():
        words = line.split()
        if not words or not words[0].startswith("ACCESS_"):
            continue
        instance = instance_of(words[1])
        port = counts.setdefault(instance, {}).setdefault(words[2], {"pins": {}})
        if words[0] == "ACCESS_EDGES" and len(words) == 19:
            port["edges"] = [int(value) for value in words[3:]]
        elif words[0] == "ACCESS_PINS" and len(words) == 8:
            port["pins"][words[3]] = [int(value) for value in words[4:]]
        elif words[0] == "ACCESS_WINDOW" and len(words) == 6:
            port["window"] = [float(value) for value in words[3:]]
        else:
            raise Failure("cannot read the counter line %r" % line)
    for instance, ports in counts.items():
        for letter, port in ports.items():
            if "edges" not in port or "window" not in port or \
                    set(port["pins"]) != set(FUNCTIONAL_GROUPS + BIST_GROUPS):
                raise Failure("the counts of %s port %s are incomplete" % (instance, letter))
    return counts


def state_of(index):
    return {"bist": index >> 3 & 1, "men": index >> 2 & 1, "wen": index >> 1 & 1, "ren": index & 1}


def price_port(liberty, letter, port, label):
    """Accesses and energy in J of one port's counts."""
    pins = liberty["pins"]
    unit = liberty["joules"]
    result = {"reads": 0, "writes": 0, "bist_reads": 0, "bist_writes": 0, "edges": 0,
              "clock_j": 0.0, "pins_j": 0.0}
    for index, count in enumerate(port["edges"]):
        if not count:
            continue
        state = state_of(index)
        side = "%s_BIST_" % letter if state["bist"] else "%s_" % letter
        clock = side + "CLK"
        if clock not in pins:
            raise Failure("%s: the Liberty has no pin %s" % (label, clock))
        values = {side + "MEN": state["men"], side + "WEN": state["wen"], side + "REN": state["ren"]}
        rise, fall = priced(pins[clock], values, "%s %s" % (label, clock))
        result["edges"] += count
        result["clock_j"] += count * (rise + fall) * unit
        prefix = "bist_" if state["bist"] else ""
        if state["men"] and state["wen"]:
            result[prefix + "writes"] += count
        elif state["men"] and state["ren"]:
            result[prefix + "reads"] += count
    for group, (rise_low, fall_low, rise_high, fall_high) in port["pins"].items():
        name = "%s_%s" % (letter, group)
        side = "%s_BIST_" % letter if group.startswith("BIST_") else "%s_" % letter
        if name not in pins:
            raise Failure("%s: the Liberty has no pin %s" % (label, name))
        for enable, rises, falls in ((0, rise_low, fall_low), (1, rise_high, fall_high)):
            if rises or falls:
                rise, fall = priced(pins[name], {side + "MEN": enable}, "%s %s" % (label, name))
                result["pins_j"] += (rises * rise + falls * fall) * unit
    return result


# ----------------------------------------------------------------------------
# Sign-off configuration and results
# ----------------------------------------------------------------------------
def read_config(path, root):
    """[power] of a sign-off configuration with its includes."""
    power = {}
    pending = [path]
    seen = set()
    while pending:
        name = pending.pop(0)
        full = os.path.join(root, name)
        if full in seen:
            continue
        seen.add(full)
        try:
            data = tomllib.load(open(full, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure("cannot read %s: %s" % (full, error))
        included = data.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for key, value in data.get("power", {}).items():
            power.setdefault(key, value)
    return power


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def workload_plusargs(power, design):
    """Plusargs of the power workload's run, as the sign-off picks it."""
    runs = {run_name(entry): entry.split() for entry in design["bench"]["plusargs"]}
    workload = power.get("workload")
    if workload is None:
        named = [name for name in runs if "workload" in name]
        chosen = named[0] if named else next(iter(runs))
        return runs[chosen], chosen
    extra = [word for word in workload.split() if word.startswith("+")]
    names = [word for word in workload.split() if not word.startswith("+")]
    if len(names) > 1:
        raise Failure("cannot read the workload %r" % workload)
    if names and names[0] not in runs:
        raise Failure("the workload %r names no run of the bench" % workload)
    base = runs[names[0]] if names else []
    return base + extra, workload


def read_instances(path, macros):
    """Sign-off power rows of the macro instances, in W."""
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failure("%s: unexpected header %s" % (path, header))
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 6 and fields[1] in macros:
                    rows[fields[0].replace("\\", "")] = {
                        "cell": fields[1], "internal": float(fields[2]), "switching": float(fields[3]),
                        "leakage": float(fields[4]), "total": float(fields[5])}
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    except ValueError:
        raise Failure("%s: an unreadable figure" % path)
    if not rows:
        raise Failure("%s holds no instance of %s" % (path, " ".join(macros)))
    return rows


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def build_simulation(root, design, out, threads):
    macros = design["macros"]
    sim = os.path.join(out, "sim")
    os.makedirs(sim, exist_ok=True)
    models = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in CORE_MODELS] + \
        [os.path.join(KIT, "sg13g2_sram", "verilog", macro + ".v") for macro in macros]
    sources = [os.path.join(root, name) for name in design["files"]] + models + \
        counter_sources(macros, sim) + [os.path.join(root, name) for name in design["bench"]["files"]]
    for path in sources:
        if not os.path.exists(path):
            raise Failure("missing %s" % path)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", design["bench"].get("timescale", "1ns/1ps").replace(" ", ""),
               "+define+FUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "-Mdir", os.path.join(sim, "obj"), "-o", "access_bench"]
    command += ["-I" + os.path.join(root, name) for name in design.get("inc", []) + design["bench"].get("inc", [])]
    command += [CLOCK_GATE] + sources
    binary = os.path.join(sim, "obj", "access_bench")
    stamp = os.path.join(sim, "build.cmd")
    text = " ".join(command) + "\n"
    newest = max(os.path.getmtime(path) for path in sources + [CLOCK_GATE])
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == text \
            and os.path.getmtime(binary) > newest:
        return binary
    shutil.rmtree(os.path.join(sim, "obj"), ignore_errors=True)
    started = time.time()
    with open(os.path.join(sim, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode != 0:
            raise Failure("the simulation build failed, see %s/build.log" % sim)
    open(stamp, "w").write(text)
    print("access_power: simulation built in %.0f s" % (time.time() - started))
    return binary


def simulate(binary, root, plusargs, log, window=None):
    command = [binary, "+verilator+seed+1", *plusargs]
    if window:
        command += ["+access_from_ns=%s" % window[0]]
        if window[1] is not None:
            command += ["+access_to_ns=%s" % window[1]]
    started = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=root).returncode
    text = open(log).read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("ACCESS_")]
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if code != 0 or not bench_lines or bench_lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise Failure("the workload run did not pass, see %s" % log)
    print("access_power: %s ran in %.0f s" % (" ".join(plusargs), time.time() - started))
    return text


def figure(text, name, log):
    found = re.findall(r"^FIGURE %s (\S+)" % re.escape(name), text, re.M)
    if len(found) != 1:
        raise Failure("the run prints FIGURE %s %d times, see %s" % (name, len(found), log))
    return float(found[0])


def measure(root, design, power, out, threads):
    """Counts over the power window of the workload run."""
    plusargs, workload = workload_plusargs(power, design)
    period = design["clocks"][0]["period_ns"]
    plusargs = plusargs + ["+period_ns=%g" % period]
    binary = build_simulation(root, design, out, threads)
    log = os.path.join(out, "workload.log")
    bounds = [power.get("from_ns"), power.get("to_ns")]
    text = None
    if any(isinstance(bound, str) for bound in bounds):
        text = simulate(binary, root, plusargs, log)
        bounds = [figure(text, bound, log) if isinstance(bound, str) else bound for bound in bounds]
    window = None
    if bounds != [None, None]:
        window = (float(bounds[0] or 0.0), None if bounds[1] is None else float(bounds[1]))
        text = simulate(binary, root, plusargs, log, window)
    elif text is None:
        text = simulate(binary, root, plusargs, log)
    return {"workload": workload, "plusargs": plusargs, "period_ns": period, "counts": read_counts(text)}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def window_of(counts):
    windows = {tuple(port["window"]) for ports in counts.values() for port in ports.values()}
    if len(windows) != 1:
        raise Failure("the counters disagree on the window: %s" % sorted(windows))
    start, stop, end = windows.pop()
    stop = end if stop < 0 else min(stop, end)
    return start, stop


def evaluate_run(measured, liberties, instances, report, limit):
    """Per macro and block figures, and the faults found."""
    counts = measured["counts"]
    start, stop = window_of(counts)
    seconds = (stop - start) * 1e-9
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure("the sign-off report gives no %s" % key)
    if abs((stop - start) - figures["workload_ns"]) > WINDOW_SLACK_NS:
        raise Failure("the counted window (%.1f to %.1f ns, %.1f ns) is not the sign-off's %.1f ns"
                      % (start, stop, stop - start, figures["workload_ns"]))
    names = match_instances(counts, instances)
    rows = []
    for counted, instance in sorted(names.items(), key=lambda pair: pair[1]):
        row = instances[instance]
        liberty = liberties[row["cell"]]
        totals = {"reads": 0, "writes": 0, "bist_reads": 0, "bist_writes": 0, "edges": 0,
                  "clock_j": 0.0, "pins_j": 0.0}
        for letter, port in sorted(counts[counted].items()):
            for key, value in price_port(liberty, letter, port, instance).items():
                totals[key] += value
        counted_w = (totals["clock_j"] + totals["pins_j"]) / seconds + row["switching"] + row["leakage"]
        rows.append(dict(totals, instance=instance, cell=row["cell"], counted_mw=counted_w * 1e3,
                         signoff_mw=row["total"] * 1e3, signoff_internal_mw=row["internal"] * 1e3,
                         liberty_leakage_mw=liberty["leakage_w"] * 1e3, leakage_mw=row["leakage"] * 1e3))
    signoff_macro = sum(row["signoff_mw"] for row in rows)
    counted_macro = sum(row["counted_mw"] for row in rows)
    if abs(signoff_macro - figures["macro_power_mw"]) > 0.01:
        raise Failure("the table's macros draw %.3f mW, the report's macro_power_mw is %.3f mW"
                      % (signoff_macro, figures["macro_power_mw"]))
    block = figures["power_mw"] - signoff_macro + counted_macro
    result = {"start_ns": start, "stop_ns": stop, "rows": rows, "signoff_total_mw": figures["power_mw"],
              "signoff_macro_mw": signoff_macro, "counted_macro_mw": counted_macro, "block_mw": block,
              "limit_mw": limit}
    faults = []
    if limit is not None and block > limit:
        faults.append("the block draws %.2f mW with its macros counted by accesses, over %.2f mW"
                      % (block, limit))
    return result, faults


def print_result(measured, result):
    rows = result["rows"]
    seconds = (result["stop_ns"] - result["start_ns"]) * 1e-9
    print("Workload %s, window %.1f to %.1f ns (%.0f cycles of %g ns)" % (
        measured["workload"], result["start_ns"], result["stop_ns"],
        (result["stop_ns"] - result["start_ns"]) / measured["period_ns"], measured["period_ns"]))
    print()
    header = ["instance", "cell", "reads", "writes", "self-test reads", "self-test writes", "edges",
              "accesses nJ", "pins nJ", "counted mW", "sign-off mW"]
    table = [[row["instance"], row["cell"], str(row["reads"]), str(row["writes"]), str(row["bist_reads"]),
              str(row["bist_writes"]), str(row["edges"]), "%.1f" % (row["clock_j"] * 1e9),
              "%.1f" % (row["pins_j"] * 1e9), "%.3f" % row["counted_mw"], "%.3f" % row["signoff_mw"]]
             for row in rows]
    table.append(["total", "", str(sum(row["reads"] for row in rows)), str(sum(row["writes"] for row in rows)),
                  str(sum(row["bist_reads"] for row in rows)), str(sum(row["bist_writes"] for row in rows)), "",
                  "%.1f" % (sum(row["clock_j"] for row in rows) * 1e9),
                  "%.1f" % (sum(row["pins_j"] for row in rows) * 1e9),
                  "%.3f" % result["counted_macro_mw"], "%.3f" % result["signoff_macro_mw"]])
    widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for line in table:
        print("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))))
    print(rule)
    print()
    print("counted macro power = (access and pin energy) / %.1f us + the analysis's switching and leakage" % (
        seconds * 1e6))
    print("sign-off total              %8.3f mW" % result["signoff_total_mw"])
    print("sign-off macro power        %8.3f mW" % result["signoff_macro_mw"])
    print("macro power by accesses     %8.3f mW" % result["counted_macro_mw"])
    print("block, macros by accesses   %8.3f mW" % result["block_mw"])
    if result["limit_mw"] is not None:
        verdict = "pass" if result["block_mw"] <= result["limit_mw"] else "FAIL"
        print("limit                       %8.3f mW: %s" % (result["limit_mw"], verdict))


# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------
def fault_test(measured, liberties, instances, report, limit):
    """Damaged copies of the counts, the table and the report must fail."""
    cases = []
    if limit is not None:
        hot = copy.deepcopy(report)
        hot["figures"]["power_mw"] = limit + 1.0
        cases.append(("block over the limit", measured, instances, hot))
    lost = copy.deepcopy(measured)
    del lost["counts"][sorted(lost["counts"])[0]]
    cases.append(("a macro not counted", lost, instances, report))
    renamed = copy.deepcopy(instances)
    name = sorted(renamed)[0]
    renamed[name + "_moved"] = renamed.pop(name)
    cases.append(("a macro not in the table", measured, renamed, report))
    short = copy.deepcopy(measured)
    for ports in short["counts"].values():
        for port in ports.values():
            port["window"][2] = port["window"][2] / 2
            port["window"][1] = -1.0
    cases.append(("a shorter window", short, instances, report))
    split = copy.deepcopy(measured)
    first = next(iter(next(iter(split["counts"].values())).values()))
    first["window"][0] += 100.0
    cases.append(("counters on other windows", split, instances, report))
    blind = copy.deepcopy(report)
    del blind["figures"]["macro_power_mw"]
    cases.append(("no macro power in the report", measured, instances, blind))
    other = copy.deepcopy(report)
    other["figures"]["macro_power_mw"] += 1.0
    cases.append(("table and report disagree", measured, instances, other))
    caught = 0
    for label, counts, table, figures in cases:
        try:
            faults = evaluate_run(counts, liberties, table, figures, limit)[1]
            for fault in faults:
                print("access_power: %s: %s" % (label, fault))
            failed = bool(faults)
        except Failure as error:
            print("access_power: %s: %s" % (label, error))
            failed = True
        caught += failed
        print("access_power: fault %-30s %s" % (label, "caught" if failed else "MISSED"))
    table = Group("rise_power", ["energy_template"])
    table.attributes["values"] = ["1.0, 2.0"]
    try:
        scalar(table, "a planted entry")
        failed = False
    except Failure as error:
        print("access_power: a table entry: %s" % error)
        failed = True
    caught += failed
    cases.append(("a table entry",))
    print("access_power: fault %-30s %s" % ("a table entry", "caught" if failed else "MISSED"))
    print("access_power: %d of %d faults caught" % (caught, len(cases)))
    return caught == len(cases)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="sign-off configuration whose [power] names the workload and window")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--root", default=".", help="project tree that the sign-off judged")
    parser.add_argument("--signoff-run", help="the sign-off's output folder; default build/signoff/NAME")
    parser.add_argument("--limit", type=float, help="bound on the block's power, mW")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="counts of the last run in OUT, no simulation")
    parser.add_argument("--fault-test", action="store_true", help="damaged inputs must fail; implies --reuse")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    run = args.signoff_run or os.path.join(root, "build", "signoff",
                                           os.path.splitext(os.path.basename(args.config))[0])
    state = os.path.join(out, "counts.json")
    try:
        design = json.load(open(os.path.join(root, "design.json")))
        macros = design.get("macros") or []
        if not macros:
            raise Failure("design.json lists no macros")
        liberties = {macro: read_macro_liberty(macro) for macro in macros}
        os.makedirs(out, exist_ok=True)
        if args.reuse or args.fault_test:
            if not os.path.exists(state):
                raise Failure("no counts in %s: run without --reuse first" % out)
            measured = json.load(open(state))
        else:
            power = read_config(args.config, root)
            measured = measure(root, design, power, out, args.threads)
            json.dump(measured, open(state, "w"), indent=1)
        try:
            report = json.load(open(os.path.join(run, "report.json")))
        except (OSError, ValueError) as error:
            raise Failure("cannot read the sign-off report: %s" % error)
        instances = read_instances(os.path.join(run, "power", "instances.tsv"), macros)
        if args.fault_test:
            return 0 if fault_test(measured, liberties, instances, report, args.limit) else 1
        result, faults = evaluate_run(measured, liberties, instances, report, args.limit)
        print_result(measured, result)
        json.dump(result, open(os.path.join(out, "access_power.json"), "w"), indent=1)
    except Failure as error:
        print("access_power: FAIL %s" % error)
        return 1
    for fault in faults:
        print("access_power: FAIL %s" % fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
