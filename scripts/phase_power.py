#!/usr/bin/env python3
# ============================================================================
# phase_power.py
# Power of the workload's accumulation and search phases
# ============================================================================
"""Typical power of windows of the locked bench's workload run."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import access_power  # noqa: E402
import power_table  # noqa: E402
import scan_shift  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE = os.path.join(PROJECT, "tests", "scan", "sg13g2_slgcp_1.v")
POWER_TCL = os.path.join(PROJECT, "flow", "phase_power.tcl")
KIT = scan_shift.KIT
SCOPE = "power_window_tb/bench/dut"
PERIOD_NS = 8.0

# Cycles of one window at one lane, from the specification
ACCUMULATION_CYCLES_PER_REPETITION = 3072
SEARCH_CYCLES = 49215
REPETITIONS = (1, 2, 4, 8, 16, 32, 64, 128)
MIX_REPETITIONS = 32
COVERAGE_FLOOR = 0.95

# ----------------------------------------------------------------------------
# Window harness
# ----------------------------------------------------------------------------
# The harness holds the locked bench as an instance and watches its pins and
# its reset flag, without a change to the bench. SAIF counts from $dumpvars to $finish, so each window is a run of its
# own. Window edges sit 2 ns after a clock edge, once the pin delay of the
# bench has passed, so every window holds whole cycles.
HARNESS = r"""
// ============================================================================
// power_window_tb.sv
// Activity window around the locked workload bench
// ============================================================================
module power_window_tb;
  npd_tb bench ();

  string phase  = "whole";
  string saif   = "window.saif";
  int    window = 0;
  int    beats  = 0;
  int    starts = 0;
  int    count  = 0;
  int    summaries = 0;
  bit    open   = 1'b0;
  bit    opening = 1'b0;
  longint from_ps = 0;
  longint to_ps   = 0;

  initial begin
    void'($value$plusargs("power_phase=%s", phase));
    void'($value$plusargs("power_window=%d", window));
    void'($value$plusargs("power_beats=%d", beats));
    void'($value$plusargs("power_saif=%s", saif));
    void'($value$plusargs("power_from_ps=%d", from_ps));
    void'($value$plusargs("power_to_ps=%d", to_ps));
    $dumpfile(saif);
`ifdef NPD_ACCESS_COUNT
    npd_access_pkg::window_open = phase == "whole";
`endif
    if (phase == "whole") begin
      open = 1'b1;
      $dumpvars(0, bench.dut);
      $display("POWER start_ps %0d", longint'($realtime * 1000.0));
    end
  end

  task automatic start_window();
    #2;
    open = 1'b1;
`ifdef NPD_ACCESS_COUNT
    npd_access_pkg::window_open = 1'b1;
`endif
    $dumpvars(0, bench.dut);
    $display("POWER start_ps %0d cycle %0d", longint'($realtime * 1000.0), bench.cycle);
  endtask

  task automatic end_window();
    #2;
    $display("POWER end_ps %0d cycle %0d", longint'($realtime * 1000.0), bench.cycle);
    $finish;
  endtask

  // A timed window between two instants of a run, such as a self-test
  always @(posedge bench.clk_core) begin
    if (phase == "timed" && !opening && longint'($realtime * 1000.0) >= from_ps) begin
      opening = 1'b1;
      fork start_window(); join_none
    end
    if (phase == "timed" && open && longint'($realtime * 1000.0) >= to_ps)
      fork end_window(); join_none
  end

  // Outputs are random until the reset has acted
  always @(posedge bench.clk_core) begin
    if (bench.monitors_on && bench.pin_replay_valid && bench.replay_ready) begin
      if (bench.pin_replay_sop) begin
        starts++;
        count = 0;
      end
      count++;
      if (starts - 1 == window && phase == "accumulation" && count == 1)
        fork start_window(); join_none
      if (starts - 1 == window && count == beats) begin
        if (phase == "accumulation")
          fork end_window(); join_none
        if (phase == "search")
          fork start_window(); join_none
      end
    end
    if (bench.monitors_on && bench.report_valid && bench.pin_report_ready && bench.report_data[63]) begin
      summaries++;
      if (summaries - 1 == window && phase == "search" && open)
        fork end_window(); join_none
    end
  end

  final
    $display("POWER final_ps %0d cycle %0d", longint'($realtime * 1000.0), bench.cycle);
endmodule
"""


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def run(command, log, env=None, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                              cwd=cwd).returncode


def fail(message):
    print("phase_power: FAIL %s" % message)
    sys.exit(1)


def read_windows(path):
    """Carrier, repetitions and beats of each workload window, in order."""
    windows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        windows.append({"carrier": int(fields[0]), "reps": int(fields[2]), "beats": int(fields[4])})
    if not windows:
        fail("%s lists no window" % path)
    return windows


def bench_files(build):
    """Package and bench of the build, from its design description."""
    design = json.load(open(os.path.join(build, "design.json")))
    package = [os.path.join(build, name) for name in design["files"] if name.endswith("_pkg.sv")]
    bench = [os.path.join(build, name) for name in design["bench"]["files"]]
    return package + bench


def typical_spef(layout, out):
    """Nominal parasitics, taken back from the slow file by its capacitance
    unit, since every corner is the nominal extraction with a scaled unit."""
    config = open(os.path.join(PROJECT, "flow", "config.tcl")).read()
    match = re.search(r"corner_capacitance\s+\{[^}]*slow\s+([\d.]+)", config)
    if not match:
        fail("flow/config.tcl gives no slow capacitance factor")
    factor = match.group(1)
    source = os.path.join(layout, "npd_slow.spef")
    target = os.path.join(out, "npd_typ.spef")
    if os.path.exists(target) and os.path.getmtime(target) > os.path.getmtime(source):
        return target
    found = 0
    with open(source) as reader, open(target + ".new", "w") as writer:
        for line in reader:
            if not found and line.startswith("*C_UNIT"):
                if line.split() != ["*C_UNIT", factor, "PF"]:
                    fail("%s has %s, not *C_UNIT %s PF" % (source, line.strip(), factor))
                line = "*C_UNIT 1 PF\n"
                found = 1
            writer.write(line)
    if not found:
        fail("%s has no capacitance unit" % source)
    os.replace(target + ".new", target)
    return target


def sram_macros(build):
    """The release's SRAM macros, from its design description."""
    macros = json.load(open(os.path.join(build, "design.json"))).get("macros") or []
    if not macros:
        fail("design.json lists no SRAM macros")
    return macros


def sram_libraries(out, macros):
    """Copies of the kit's typical SRAM Liberty without the read arcs.

    OpenSTA propagates activity from the roots of the timing graph and never
    across a clock-to-output arc, and a macro has no register model that
    would seed its outputs, so the read data would keep no activity at all,
    whatever the SAIF says. Without the arc each DOUT pin is a root and takes
    its activity from the SAIF. The copies serve this power session only."""
    copies = []
    for macro in macros:
        source = os.path.join(KIT, "sg13g2_sram", "lib", macro + "_typ_1p20V_25C.lib")
        text, removed = strip_read_arcs(open(source).read(), source)
        try:
            ports = len(access_power.macro_ports(macro))
        except access_power.Failure as error:
            fail(str(error))
        if removed != ports:
            fail("%s: %d DOUT buses with read arcs" % (source, removed))
        target = os.path.join(out, macro + "_typ_power.lib")
        open(target, "w").write(text)
        copies.append(target)
    return copies


def matching_brace(text, position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in a Liberty file")


def strip_read_arcs(text, source):
    """Removes the timing group of every DOUT bus."""
    pieces = []
    position = 0
    for bus in re.finditer(r"bus\((A|B)_DOUT\)\s*\{", text):
        open_brace = text.find("{", bus.start())
        close = matching_brace(text, open_brace)
        start = text.find("timing()", open_brace)
        if start < 0 or start > close:
            fail("%s: bus %s_DOUT has no timing group" % (source, bus.group(1)))
        end = matching_brace(text, text.find("{", start))
        pieces.append(text[position:start])
        position = end + 1
    pieces.append(text[position:])
    return "".join(pieces), len(pieces) - 1


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def build_simulation(build, layout, out, threads, counters=None):
    """The netlist under the harness; counters, a list of the SRAM macros,
    adds an access counter to each of their ports."""
    sim = os.path.join(out, "sim")
    os.makedirs(sim, exist_ok=True)
    cells = scan_shift.make_cells(sim)
    netlist, clashes = scan_shift.rename_clashes(os.path.join(layout, "npd.v"), sim)
    if clashes:
        print("phase_power: nets renamed where an instance has their name: %s" % " ".join(clashes))
    harness = os.path.join(sim, "power_window_tb.sv")
    binary = os.path.join(sim, "obj", "power_window_tb")
    counting = []
    if counters:
        try:
            counting = ["+define+NPD_ACCESS_COUNT", *access_power.counter_sources(counters, sim)]
        except access_power.Failure as error:
            fail(str(error))
    stamp = os.path.join(sim, "counters.txt")
    same = os.path.exists(harness) and open(harness).read() == HARNESS.lstrip() and os.path.exists(stamp) \
        and open(stamp).read() == " ".join(counting)
    if same and os.path.exists(binary) and os.path.getmtime(binary) > os.path.getmtime(os.path.join(layout, "npd.v")):
        return binary
    open(harness, "w").write(HARNESS.lstrip())
    shutil.rmtree(os.path.join(sim, "obj"), ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--x-initial", "unique", "--trace-saif", "--trace-underscore",
               "--top-module", "power_window_tb", "-Mdir", os.path.join(sim, "obj"),
               "-o", "power_window_tb", netlist, cells, CLOCK_GATE, *scan_shift.SRAM_MODELS,
               *bench_files(build), *counting, harness]
    started = time.time()
    if run(command, os.path.join(sim, "build.log")) != 0:
        fail("the simulation build failed, see %s/build.log" % sim)
    open(stamp, "w").write(" ".join(counting))
    print("phase_power: simulation built in %.0f s" % (time.time() - started))
    return binary


def simulate_window(binary, build, out, window):
    """Runs one window; returns its SAIF with duration and T0 made its own."""
    name = window["name"]
    raw = os.path.join(out, "sim", name + ".raw.saif")
    log = os.path.join(out, "sim", name + ".log")
    command = [binary, *window.get("plusargs", ["+test=workload"]), "+period_ns=%g" % PERIOD_NS,
               "+cases=" + os.path.join(build, "tests", "cases"),
               "+power_phase=" + window["phase"], "+power_window=%d" % window["index"],
               "+power_beats=%d" % window["beats"], "+power_saif=" + raw,
               "+power_from_ps=%d" % window.get("from_ps", 0), "+power_to_ps=%d" % window.get("to_ps", 0),
               "+verilator+rand+reset+2", "+verilator+seed+1"]
    started = time.time()
    code = run(command, log)
    text = open(log).read()
    starts = re.findall(r"POWER start_ps (\d+)", text)
    ends = re.findall(r"POWER (?:end|final)_ps (\d+)", text)
    if code != 0 or not starts or not ends or "%Error" in text:
        fail("window %s did not run, see %s" % (name, log))
    if window["phase"] == "whole" and "BENCH PASS" not in text:
        fail("the workload run did not pass, see %s" % log)
    start_ps, end_ps = int(starts[0]), int(ends[0])
    saif = os.path.join(out, name + ".saif")
    tree_rates = fix_saif(raw, saif, start_ps, end_ps)
    os.remove(raw)
    result = {"start_ps": start_ps, "end_ps": end_ps, "seconds": time.time() - started, "saif": saif,
              "tree_rates": tree_rates}
    if "ACCESS_EDGES" in text:
        try:
            result["access_counts"] = access_power.read_counts(text)
        except access_power.Failure as error:
            fail("window %s: %s" % (name, error))
    return result


NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")
FREE_TREE = re.compile(r"\s*\(INSTANCE (clkbuf_\w+_(clk_core|sram_clock|clk_cfg))$")


def selftest_instants(binary, build, out, plusargs):
    """Start and done of the self-test in a bench run, from the figures that
    the run prints."""
    log = os.path.join(out, "sim", "selftest_instants.log")
    command = [binary, *plusargs, "+period_ns=%g" % PERIOD_NS, "+cases=" + os.path.join(build, "tests", "cases"),
               "+power_phase=none", "+power_saif=" + os.path.join(out, "sim", "none.saif"),
               "+verilator+rand+reset+2", "+verilator+seed+1"]
    code = run(command, log)
    text = open(log).read()
    start = re.findall(r"^FIGURE mbist_start_ns (\d+(?:\.\d+)?)", text, re.M)
    end = re.findall(r"^FIGURE mbist_end_ns (\d+(?:\.\d+)?)", text, re.M)
    if code != 0 or "BENCH PASS" not in text or len(start) != 1 or len(end) != 1:
        fail("the self-test run %s gave no single start and done, see %s" % (" ".join(plusargs), log))
    return round(float(start[0]) * 1000), round(float(end[0]) * 1000)


def fix_saif(raw, saif, start_ps, end_ps):
    """Verilator counts toggles and high time from $dumpvars, but gives the
    duration from zero and books the time before the window as T0. Returns
    the fewest and most toggles per cycle on the free clk_core tree."""
    scale = None
    duration = None
    skipping = False
    tree = None
    rates = []
    top = SCOPE.split("/")[0]
    cycles = (end_ps - start_ps) / (PERIOD_NS * 1000.0)
    with open(raw) as reader, open(saif, "w") as writer:
        for line in reader:
            # Packages come out as top instances of their own, which the
            # reader refuses
            if line.startswith(" (INSTANCE "):
                skipping = line.split()[1] != top
            if skipping:
                if line.rstrip() == " )":
                    skipping = False
                continue
            if line.lstrip().startswith("(INSTANCE"):
                match = FREE_TREE.match(line.rstrip())
                tree = match.group(2) if match else None
            if scale is None and line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", line.strip())
                unit = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
                scale = int(match.group(1)) * unit
                duration = int(round((end_ps - start_ps) / scale))
            elif line.startswith("(DURATION"):
                line = "(DURATION %d)\n" % duration
            elif "(T0 " in line:
                match = NET_LINE.search(line)
                high, floating, unknown = (int(match.group(index)) for index in (3, 4, 5))
                low = duration - high - floating - unknown
                if low < 0:
                    fail("%s: a net is high longer than its window: %s" % (raw, line.strip()))
                line = line[:match.start()] + "(%s (T0 %d) (T1 %d) (TZ %d) (TX %d)" % (
                    match.group(1), low, high, floating, unknown) + line[match.end():]
                if tree in ("clk_core", "sram_clock"):
                    toggles = int(re.search(r"\(TC (\d+)\)", line).group(1))
                    rates.append(toggles / cycles)
            writer.write(line)
    if duration is None:
        fail("%s has no time scale" % raw)
    if not rates:
        fail("%s holds no buffer of the free clk_core tree" % raw)
    return min(rates), max(rates)


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power_window(layout, sdc, out, spef, libraries, window):
    name = window["name"]
    env = dict(os.environ)
    env.update({
        "NPD_POWER_DEF": os.path.join(layout, "npd.def"),
        "NPD_POWER_SPEF": spef,
        "NPD_POWER_SDC": sdc,
        "NPD_POWER_SAIF": window["saif"],
        "NPD_POWER_SCOPE": SCOPE,
        "NPD_POWER_TABLE": os.path.join(out, name + ".tsv"),
        "NPD_POWER_SRAM_LIBS": " ".join(libraries),
    })
    log = os.path.join(out, name + ".power.log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", POWER_TCL]
    if run(command, log, env=env, cwd=PROJECT) != 0:
        fail("the power session of %s failed, see %s" % (name, log))
    text = open(log).read()
    if "PHASE POWER DONE" not in text:
        fail("the power session of %s did not finish, see %s" % (name, log))
    counts = re.search(r"PHASE POWER (.*)", text)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not counts or not total:
        fail("the power session of %s printed no pin count or total, see %s" % (name, log))
    words = counts.group(1).split()
    window["counts"] = dict((key, int(value)) for key, value in zip(words[0::2], words[1::2]))
    window["report_total_mw"] = float(total.group(4)) * 1e3
    return window


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
GROUPS = [
    ("input and combiner", ("u_replay_in", "u_combiner")),
    ("transform and corner turn", ("u_beam_transform", "u_corner_turn")),
    ("lanes", ("u_lane",)),
    ("timing search", ("u_timing_search",)),
    ("banks and read registers", ("bgbuf macros", "bgbuf read registers",
                                  "accbank macros", "accbank read registers")),
    ("control and report", ("u_sequencer", "u_hop_gen", "u_report", "u_regs")),
    ("self-test", ("u_mbist", "memory collars")),
    ("clock network", ("clock tree buffers", "clock gates")),
    ("others", ("scan lockups", "others")),
]
CLASSES = ("flops", "clock network", "logic", "SRAM macros", "leakage")


def summarize(window):
    rows = power_table.read_table(window["table"])
    units, classes, _ = power_table.tally(rows)
    window["total_mw"] = sum(row["total"] for row in rows) * 1e3
    window["classes"] = {name: classes[name] * 1e3 for name in CLASSES}
    groups = {}
    for group, members in GROUPS:
        groups[group] = sum(units[member]["total"] for member in members if member in units) * 1e3
    missing = set(units) - {member for _, members in GROUPS for member in members}
    if missing:
        fail("units outside every group: %s" % " ".join(sorted(missing)))
    window["groups"] = groups
    window["cycles"] = (window["end_ps"] - window["start_ps"]) / (PERIOD_NS * 1000.0)
    window["rows"] = rows
    return window


def count_macros(window, liberties):
    """The window's SRAM macro power with each macro's internal power
    counted by accesses, and its total with that in place of the analysis's
    macro power, in mW."""
    name = window["name"]
    counts = window.get("access_counts")
    if not counts:
        fail("window %s has no access counts" % name)
    rows = dict((row["name"], row) for row in window["rows"] if row["cell"] in liberties)
    try:
        names = access_power.match_instances(counts, rows)
    except access_power.Failure as error:
        fail("window %s: %s" % (name, error))
    seconds = (window["end_ps"] - window["start_ps"]) * 1e-12
    counted = 0.0
    for instance, ports in counts.items():
        row = rows[names[instance]]
        for letter, port in ports.items():
            if abs(port["window"][2] * 1e3 - window["end_ps"]) > 1000:
                fail("window %s: the counters stopped at %.1f ns, the window at %.1f ns"
                     % (name, port["window"][2], window["end_ps"] * 1e-3))
            try:
                priced = access_power.price_port(liberties[row["cell"]], letter, port, instance)
            except access_power.Failure as error:
                fail("window %s: %s" % (name, error))
            counted += (priced["clock_j"] + priced["pins_j"]) / seconds
        counted += row["switching"] + row["leakage"]
    window["macro_mw"] = sum(row["total"] for row in rows.values()) * 1e3
    window["counted_macro_mw"] = counted * 1e3
    window["access_total_mw"] = window["total_mw"] - window["macro_mw"] + window["counted_macro_mw"]
    return window


def phase_means(windows, key):
    """Each phase's power, weighted by cycles over the measured carriers."""
    phases = {}
    for phase in ("accumulation", "search"):
        chosen = [w for w in windows if w["phase"] == phase]
        if chosen:
            cycles = sum(w["cycles"] for w in chosen)
            phases[phase] = sum(w[key] * w["cycles"] for w in chosen) / cycles
    return phases


def mix_of(phases, reps):
    accumulation_cycles = ACCUMULATION_CYCLES_PER_REPETITION * reps
    return (phases["accumulation"] * accumulation_cycles + phases["search"] * SEARCH_CYCLES) \
        / (accumulation_cycles + SEARCH_CYCLES)


def rule(widths):
    return "  ".join("=" * width for width in widths)


def print_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print(title)
    print()
    print(rule(widths))
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule(widths))
    for row in rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    print(rule(widths))
    print()


def coverage(window):
    counts = window["counts"]
    return ((counts["saif"] + counts["clock"]) / counts["pins"],
            (counts["clock_saif"] + counts["clock_clock"]) / max(counts["clock_pins"], 1))


def report(windows, signoff_mw):
    rows = []
    for w in windows:
        counts = w["counts"]
        pins, clock_pins = coverage(w)
        rows.append([w["name"], "%.0f" % w["cycles"], "%.1f%%" % (100.0 * pins),
                     "%.1f%%" % (100.0 * clock_pins),
                     "%.1f%%" % (100.0 * counts["clock"] / counts["pins"]),
                     "%.3f-%.3f" % tuple(w["tree_rates"])])
    print_table("Activity of each window: share of pins with activity (SAIF, or the clock "
                "definition on the free tree), and toggles per cycle on the free clk_core tree in the SAIF",
                ["window", "cycles", "pins", "clock pins", "by clock", "tree toggles"], rows)
    print_table("Power by window and class (mW, typical, 8.00 ns)",
                ["window", "cycles"] + list(CLASSES) + ["total"],
                [[w["name"], "%.0f" % w["cycles"]] + ["%.2f" % w["classes"][name] for name in CLASSES]
                 + ["%.2f" % w["total_mw"]] for w in windows])
    print_table("Power by window and unit group (mW)",
                ["window"] + [group for group, _ in GROUPS],
                [[w["name"]] + ["%.2f" % w["groups"][group] for group, _ in GROUPS] for w in windows])

    # Phase power, weighted by cycles over the measured carriers
    mix = None
    phases = phase_means(windows, "total_mw")
    if len(phases) == 2:
        accumulation, search = phases["accumulation"], phases["search"]
        print("accumulation %.2f mW, search %.2f mW" % (accumulation, search))
        print()
        rows = []
        for reps in REPETITIONS:
            accumulation_cycles = ACCUMULATION_CYCLES_PER_REPETITION * reps
            energy_accumulation = accumulation * accumulation_cycles * PERIOD_NS * 1e-3
            energy_search = search * SEARCH_CYCLES * PERIOD_NS * 1e-3
            energy = energy_accumulation + energy_search
            mean = energy / ((accumulation_cycles + SEARCH_CYCLES) * PERIOD_NS * 1e-3)
            rows.append([str(reps), str(accumulation_cycles), str(SEARCH_CYCLES), "%.0f" % energy_accumulation,
                         "%.0f" % energy_search, "%.0f" % energy, "%.2f" % mean])
        print_table("Window energy against the repetition count R at %.2f ns" % PERIOD_NS,
                    ["R", "accumulation cycles", "search cycles", "accumulation nJ", "search nJ",
                     "window nJ", "mean mW"], rows)
        reps = MIX_REPETITIONS
        mix = (accumulation * ACCUMULATION_CYCLES_PER_REPETITION * reps + search * SEARCH_CYCLES) \
            / (ACCUMULATION_CYCLES_PER_REPETITION * reps + SEARCH_CYCLES)
        print("%d-repetition mix (%d accumulation against %d search cycles): %.2f mW" % (
            reps, ACCUMULATION_CYCLES_PER_REPETITION * reps, SEARCH_CYCLES, mix))

    for w in windows:
        if w["phase"] == "timed":
            print("%s %.2f mW over %.0f cycles" % (w["name"], w["total_mw"], w["cycles"]))
    for w in windows:
        if w["phase"] == "whole":
            print("whole workload %.3f mW over %.0f cycles" % (w["total_mw"], w["cycles"]))
            if signoff_mw:
                print("sign-off %.3f mW, difference %+.3f mW (%+.2f%%)" % (
                    signoff_mw, w["total_mw"] - signoff_mw, 100.0 * (w["total_mw"] - signoff_mw) / signoff_mw))
            if len(phases) == 2 and w.get("reps"):
                cycles = ACCUMULATION_CYCLES_PER_REPETITION * w["reps"]
                mixed = (phases["accumulation"] * cycles + phases["search"] * SEARCH_CYCLES) / (cycles + SEARCH_CYCLES)
                print("phases mixed at the workload's %d repetitions %.2f mW, %+.1f%% against the whole run" % (
                    w["reps"], mixed, 100.0 * (mixed - w["total_mw"]) / w["total_mw"]))
    return mix


def report_by_access(windows):
    """Each window and phase with the SRAM macros counted by accesses."""
    print()
    print_table("Power by window with the SRAM macros counted by accesses (mW, typical, %.2f ns)" % PERIOD_NS,
                ["window", "cycles", "macros, analysis", "macros, accesses", "total, analysis",
                 "total, accesses"],
                [[w["name"], "%.0f" % w["cycles"], "%.2f" % w["macro_mw"], "%.2f" % w["counted_macro_mw"],
                  "%.2f" % w["total_mw"], "%.2f" % w["access_total_mw"]] for w in windows])
    phases = phase_means(windows, "access_total_mw")
    if len(phases) == 2:
        print("by accesses: accumulation %.2f mW, search %.2f mW, %d-repetition mix %.2f mW" % (
            phases["accumulation"], phases["search"], MIX_REPETITIONS, mix_of(phases, MIX_REPETITIONS)))
    for w in windows:
        if w["phase"] == "timed":
            print("by accesses: %s %.2f mW over %.0f cycles" % (w["name"], w["access_total_mw"], w["cycles"]))
        if w["phase"] == "whole":
            print("by accesses: whole workload %.3f mW over %.0f cycles" % (w["access_total_mw"], w["cycles"]))
    return phases


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", help="build folder of a release (design.json, tb, tests, build/npd/final)")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--carriers", default="2,5", help="workload windows whose phases are measured")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--layout", default="build/npd/final", help="final layout, inside the build folder")
    parser.add_argument("--sdc", default="constraints/npd_125_func.sdc", help="functional constraints, inside it")
    parser.add_argument("--signoff", help="sign-off report.json of the same layout, for its power_mw")
    parser.add_argument("--no-whole", action="store_true", help="leave out the whole-workload window")
    parser.add_argument("--mix-limit", type=float,
                        help="fail when the %d-repetition mix draws more, mW" % MIX_REPETITIONS)
    parser.add_argument("--selftest", help="plusargs of the bench run whose self-test is measured too")
    parser.add_argument("--selftest-limit", type=float, help="fail when the self-test draws more, mW")
    parser.add_argument("--report-only", action="store_true", help="tables from the last run's files")
    parser.add_argument("--reuse-saif", action="store_true",
                        help="keep the activity of windows that the last run left, simulate the rest")
    parser.add_argument("--by-access", action="store_true",
                        help="also give each window with the SRAM macros' internal power counted by accesses")
    parser.add_argument("--selftest-within-accumulation", action="store_true",
                        help="fail when the self-test counted by accesses draws more than the accumulation "
                             "phase counted by accesses; implies --by-access")
    args = parser.parse_args()
    if args.selftest_within_accumulation:
        args.by_access = True

    build = os.path.abspath(args.build)
    out = os.path.abspath(args.out)
    layout = os.path.join(build, args.layout)
    sdc = os.path.join(build, args.sdc)
    for path in (os.path.join(layout, "npd.v"), os.path.join(layout, "npd.def"),
                 os.path.join(layout, "npd_slow.spef"), os.path.join(build, "design.json"),
                 sdc,
                 os.path.join(build, "tests", "cases", "workload", "windows.txt"), CLOCK_GATE, POWER_TCL,
                 scan_shift.LIBERTY, *scan_shift.SRAM_MODELS):
        if not os.path.exists(path):
            fail("missing %s" % path)
    os.makedirs(out, exist_ok=True)
    state = os.path.join(out, "windows.json")
    macros = sram_macros(build)
    liberties = {}
    if args.by_access:
        try:
            liberties = dict((macro, access_power.read_macro_liberty(macro)) for macro in macros)
        except access_power.Failure as error:
            fail(str(error))

    if args.report_only:
        windows = json.load(open(state))
    else:
        workload = read_windows(os.path.join(build, "tests", "cases", "workload", "windows.txt"))
        windows = []
        if not args.no_whole:
            windows.append({"name": "whole", "phase": "whole", "index": 0, "beats": 0,
                            "reps": workload[0]["reps"] if all(w["reps"] == workload[0]["reps"] for w in workload)
                            else 0})
        for index in [int(value) for value in args.carriers.split(",") if value]:
            if index >= len(workload):
                fail("the workload has no window %d" % index)
            for phase in ("accumulation", "search"):
                windows.append({"name": "%s_%d" % (phase, index), "phase": phase, "index": index,
                                "beats": workload[index]["beats"]})

        binary = build_simulation(build, layout, out, args.threads, macros if args.by_access else None)
        if args.selftest:
            plusargs = args.selftest.split()
            start_ps, end_ps = selftest_instants(binary, build, out, plusargs)
            windows.append({"name": "selftest", "phase": "timed", "index": 0, "beats": 0,
                            "plusargs": plusargs, "from_ps": start_ps, "to_ps": end_ps})
        spef = typical_spef(layout, out)
        libraries = sram_libraries(out, macros)
        kept = {}
        if args.reuse_saif and os.path.exists(state):
            kept = dict((w["name"], w) for w in json.load(open(state)) if os.path.exists(w.get("saif", ""))
                        and (w.get("access_counts") or not args.by_access))
        pending = [w for w in windows if w["name"] not in kept]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = list(pool.map(lambda w: simulate_window(binary, build, out, w), pending))
        for window, result in zip(pending, results):
            window.update(result)
            print("phase_power: %s simulated, %.0f s" % (window["name"], window["seconds"]))
        for window in windows:
            if window["name"] in kept:
                for key in ("start_ps", "end_ps", "seconds", "saif", "tree_rates", "access_counts"):
                    if key in kept[window["name"]]:
                        window[key] = kept[window["name"]][key]
                print("phase_power: %s kept from the last run" % window["name"])
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, 3)) as pool:
            list(pool.map(lambda w: power_window(layout, sdc, out, spef, libraries, w), windows))
        json.dump(windows, open(state, "w"), indent=1)

    for window in windows:
        window["table"] = os.path.join(out, window["name"] + ".tsv")
        summarize(window)
    signoff_mw = json.load(open(args.signoff))["figures"]["power_mw"] if args.signoff else None
    mix = report(windows, signoff_mw)
    if args.by_access:
        for window in windows:
            count_macros(window, liberties)
        access_phases = report_by_access(windows)

    # Coverage floor
    short = [w["name"] for w in windows if min(coverage(w)) < COVERAGE_FLOOR
             or abs(w["tree_rates"][0] - 2.0) > 0.02 or abs(w["tree_rates"][1] - 2.0) > 0.02]
    if short:
        fail("activity covers less than %.0f%% of the pins, or the free tree does not toggle twice a cycle, in %s"
             % (100 * COVERAGE_FLOOR, " ".join(short)))
    if args.mix_limit is not None:
        if mix is None:
            fail("no accumulation and search windows, so the %d-repetition mix is unknown" % MIX_REPETITIONS)
        if mix > args.mix_limit:
            fail("the %d-repetition mix draws %.2f mW, over the limit of %.2f mW" % (MIX_REPETITIONS, mix,
                                                                                     args.mix_limit))
        print("phase_power: the %d-repetition mix draws %.2f mW, within %.2f mW" % (MIX_REPETITIONS, mix,
                                                                                   args.mix_limit))
    if args.selftest_limit is not None:
        chosen = [w for w in windows if w["phase"] == "timed"]
        if not chosen:
            fail("no self-test window, so its power is unknown")
        if chosen[0]["total_mw"] > args.selftest_limit:
            fail("the self-test draws %.2f mW, over the limit of %.2f mW" % (chosen[0]["total_mw"],
                                                                             args.selftest_limit))
        print("phase_power: the self-test draws %.2f mW, within %.2f mW" % (chosen[0]["total_mw"],
                                                                           args.selftest_limit))
    if args.selftest_within_accumulation:
        chosen = [w for w in windows if w["phase"] == "timed"]
        if not chosen or "accumulation" not in access_phases:
            fail("no self-test or accumulation window, so the self-test's bound is unknown")
        selftest, bound = chosen[0]["access_total_mw"], access_phases["accumulation"]
        if selftest > bound:
            fail("the self-test draws %.2f mW by accesses, over the accumulation phase's %.2f mW by accesses"
                 % (selftest, bound))
        print("phase_power: the self-test draws %.2f mW by accesses, within the accumulation phase's %.2f mW"
              % (selftest, bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
