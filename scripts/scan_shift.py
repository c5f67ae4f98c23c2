#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of a netlist through every chain
# ============================================================================
"""Shift a pseudo-random pattern through every scan chain of a netlist.

The testbench tests/scan/scan_shift_tb.sv runs in Verilator with the cells
read from the kit's Liberty, the clock-gate model of tests/scan and the kit's
SRAM models. Exit status 0 when every chain has its listed length, passes its
own pattern intact and in order, and leaves each listed flop holding its bit.
With --fault-test, a netlist with two scan data pins swapped and a chain list
with a wrong length are made in the build folder, and each must fail.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MACROS = json.load(open("design.json"))["macros"]
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    *[macro + ".v" for macro in SRAM_MACROS])]
BENCH = "tests/scan/scan_shift_tb.sv"
CLOCK_GATE = "tests/scan/sg13g2_slgcp_1.v"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d")
LOCKUP_LATCH = "sg13g2_dllrq_1"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chain number to the list of flop names, scan_in first."""
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        flops = chains.setdefault(int(chain), [])
        if int(position) != len(flops):
            sys.exit(f"scan_shift: {path}: chain {chain} position {position} out of order")
        flops.append(name)
    return [chains[chain] for chain in sorted(chains)]


def verilog_name(def_name):
    """A DEF instance name as a Verilog identifier."""
    name = def_name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_instances(path):
    """Name, cell and pin connections of each instance of a flat netlist."""
    instances = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        instances[name.strip().lstrip("\\")] = (cell, pins)
    return instances


# ----------------------------------------------------------------------------
# Generated include
# ----------------------------------------------------------------------------
def write_include(chains, path):
    lengths = [len(flops) for flops in chains]
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n\n" % ", ".join(map(str, lengths)))
        out.write("task automatic sample_chains(output bit state [CHAINS][MAX_LENGTH]);\n")
        for chain, flops in enumerate(chains):
            for position, name in enumerate(flops):
                out.write(f"  state[{chain}][{position}] = dut.{verilog_name(name)}.Q;\n")
        out.write("endtask\n")


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def make_cells(build):
    """Cell models from Liberty, which leaves out the clock gate."""
    cells = os.path.join(build, "cells.v")
    if not os.path.exists(cells):
        command = ["yosys", "-q", "-p",
                   f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}.new"]
        if run(command, os.path.join(build, "cells.log")) != 0:
            sys.exit(f"scan_shift: reading the cells failed, see {build}/cells.log")
        os.replace(cells + ".new", cells)
    return cells


def rename_clashes(netlist, build):
    """A copy of the netlist whose nets that share a name with an instance
    are renamed, since Verilator refuses such a module."""
    text = open(netlist).read()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
    cells = set(re.findall(r"^\s*sg13g2_\w+\s+(\w+)\s*\(", text, re.M))
    clashes = sorted(wires & cells)
    if not clashes:
        return netlist, clashes
    for name in clashes:
        text = re.sub(r"(^\s*wire\s+|\(\s*)%s(\s*[;)])" % re.escape(name), r"\g<1>%s_net\2" % name,
                      text, flags=re.M)
    path = os.path.join(build, "netlist.v")
    open(path, "w").write(text)
    return path, clashes


def simulate(netlist, chain_file, build, cells, seed):
    """Builds and runs the bench: verdict, log lines, build and run seconds, chains."""
    os.makedirs(build, exist_ok=True)
    netlist, clashes = rename_clashes(netlist, build)
    if clashes:
        print(f"scan_shift: nets renamed where an instance has their name: {' '.join(clashes)}")
    chains = read_chains(chain_file)
    write_include(chains, os.path.join(build, "scan_chains.svh"))

    start = time.time()
    objects = os.path.join(build, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--x-initial", "unique", "--top-module", "scan_shift_tb",
               "-Mdir", objects, "-o", "scan_shift_tb", "-I" + build,
               netlist, cells, CLOCK_GATE, *SRAM_MODELS, BENCH]
    if run(command, os.path.join(build, "build.log")) != 0:
        subprocess.run(["grep", "-m", "20", "%Error", os.path.join(build, "build.log")])
        sys.exit(f"scan_shift: the build failed, see {build}/build.log")
    built = time.time() - start

    start = time.time()
    log = os.path.join(build, "run.log")
    code = run([os.path.join(objects, "scan_shift_tb"), f"+seed={seed}",
                "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log)
    ran = time.time() - start
    lines = open(log).read().splitlines()
    passed = code == 0 and lines and "SCAN PASS" in lines \
        and not any(word in line for line in lines for word in ("SCAN FAIL", "%Error"))

    # Names for the failing positions
    for index, line in enumerate(lines):
        match = re.match(r"SCAN chain (\d+) position (\d+) FAIL", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            lines[index] = f"{line} ({chains[chain][position]})"
    return passed, lines, built, ran, chains


# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------
def report_latches(netlist, chains):
    """Where each lockup latch sits, between which flops and on which clock."""
    instances = read_instances(netlist)
    by_name = {name.replace("\\[", "[").replace("\\]", "]"): (chain, position)
               for chain, flops in enumerate(chains) for position, name in enumerate(flops)}
    q_net = {}
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.fullmatch(cell):
            q_net[pins.get("Q")] = name
    for name, (cell, pins) in instances.items():
        if cell != LOCKUP_LATCH:
            continue
        source = q_net.get(pins.get("D"))
        sink = [other for other, (kind, other_pins) in instances.items()
                if SCAN_FLOP.fullmatch(kind) and other_pins.get("SCD") == pins.get("Q")]
        where = by_name.get(source, ("?", "?"))
        print(f"scan_shift: lockup latch {name} in chain {where[0]} after position {where[1]}"
              f" ({source} to {', '.join(sink) or 'nothing'}), open while {pins.get('GATE_N')} is low")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def swap_scan_data(netlist, chains, path):
    """A netlist copy with the scan data pins of two flops of different
    chains exchanged, at the same position, so that lengths stay alike."""
    first, second = 3, 4
    position = min(len(chains[first]), len(chains[second])) // 2
    names = [verilog_name(chains[first][position]).strip(), verilog_name(chains[second][position]).strip()]
    text = open(netlist).read()
    nets = []
    spans = []
    for name in names:
        start = text.index(name + " ")
        end = text.index(");", start)
        match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
        nets.append(match.group(1))
        spans.append((start + match.start(1), start + match.end(1)))
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]
    open(path, "w").write(text)
    return f"scan data of {names[0]} and {names[1]} swapped"


def shorten_chain(chain_file, chains, path):
    """A chain list copy that leaves out the last flop of chain 5."""
    chain = 5
    with open(path, "w") as out:
        for line in open(chain_file):
            fields = line.split()
            if len(fields) == 3 and fields[0] == str(chain) and int(fields[1]) == len(chains[chain]) - 1:
                continue
            out.write(line)
    return f"chain {chain} listed one flop short"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist with the chains")
    parser.add_argument("--chains", required=True, help="chain list of the same layout")
    parser.add_argument("--build", default="build/verif/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault-test", action="store_true")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, BENCH, CLOCK_GATE, LIBERTY, *SRAM_MODELS):
        if not os.path.exists(path):
            sys.exit(f"scan_shift: {path} is missing")

    os.makedirs(args.build, exist_ok=True)
    cells = make_cells(args.build)
    passed, lines, built, ran, chains = simulate(args.netlist, args.chains, args.build, cells, args.seed)
    print("\n".join(line for line in lines if line.startswith("SCAN") or "%Error" in line))
    report_latches(args.netlist, chains)
    print(f"scan_shift: build {built:.0f} s, run {ran:.2f} s")
    if not args.fault_test:
        print("scan_shift: PASS" if passed else "scan_shift: FAIL")
        return 0 if passed else 1
    if not passed:
        print("scan_shift: FAIL, the netlist fails before any fault is made")
        return 1

    # Each broken copy must fail.
    caught = 0
    faults = os.path.join(args.build, "faults")
    os.makedirs(faults, exist_ok=True)
    cases = [
        ("swap", lambda: swap_scan_data(args.netlist, chains, os.path.join(faults, "swap.v")),
         os.path.join(faults, "swap.v"), args.chains),
        ("length", lambda: shorten_chain(args.chains, chains, os.path.join(faults, "chains.txt")),
         args.netlist, os.path.join(faults, "chains.txt")),
    ]
    for name, make, netlist, chain_file in cases:
        what = make()
        bad, lines, built, ran, _ = simulate(netlist, chain_file, os.path.join(faults, name), cells,
                                            args.seed)
        print(f"scan_shift: fault {name} ({what})")
        print("\n".join("  " + line for line in lines if "FAIL" in line or "%Error" in line))
        if bad:
            print(f"scan_shift: fault {name} NOT caught")
        else:
            caught += 1
    print(f"scan_shift: {caught} of {len(cases)} faults caught")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
