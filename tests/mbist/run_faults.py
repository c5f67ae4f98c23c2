#!/usr/bin/env python3
# ============================================================================
# run_faults.py
# Self-test runs on macro models with injected faults
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TOP = "npd_mbist_fault_tb"
ID = 0x4E504433
WORDS = 512
WIDTH = 32
CASE_SECONDS = 120
TROUBLE = re.compile(r"%Error|%Fatal|Assertion failed|MBIST TIMEOUT|MBIST REFUSED|MBIST ERROR")

# Macro numbers of the register map
MACROS = ["u_bgbuf_p0_l0", "u_bgbuf_p0_l1", "u_bgbuf_p1_l0", "u_bgbuf_p1_l1",
          "u_accbank_l0_h1", "u_accbank_l0_h6", "u_accbank_l1_h1", "u_accbank_l1_h6"]

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# name, fault, macro, victim word, victim bit, aggressor (word, or bit for a
# coupling fault). Each alias pair differs in address bit 8, so that both
# words take the same checkerboard word and only the direction of the march
# finds a victim below its aggressor.
CASES = [
    ("fault_free",        "none",         None,              0,   0,  None),
    ("stuck0_sp",         "stuck0",       "u_bgbuf_p0_l0",   123, 17, None),
    ("stuck0_tp",         "stuck0",       "u_accbank_l0_h1", 511, 0,  None),
    ("stuck1_sp",         "stuck1",       "u_bgbuf_p0_l1",   0,   31, None),
    ("stuck1_tp",         "stuck1",       "u_accbank_l0_h6", 300, 9,  None),
    ("no_rise_sp",        "no_rise",      "u_bgbuf_p1_l0",   257, 4,  None),
    ("no_rise_tp",        "no_rise",      "u_accbank_l1_h6", 45,  22, None),
    ("no_fall_sp",        "no_fall",      "u_bgbuf_p1_l1",   384, 13, None),
    ("no_fall_tp",        "no_fall",      "u_accbank_l1_h1", 66,  30, None),
    ("alias_above_sp",    "alias",        "u_bgbuf_p1_l1",   305, 0,  49),
    ("alias_below_sp",    "alias",        "u_bgbuf_p1_l0",   166, 0,  422),
    ("alias_above_tp",    "alias",        "u_accbank_l0_h6", 290, 0,  34),
    ("alias_below_tp",    "alias",        "u_accbank_l1_h6", 77,  0,  333),
    ("coupling_sp",       "coupling",     "u_bgbuf_p0_l0",   389, 12, 13),
    ("coupling_tp",       "coupling",     "u_accbank_l1_h1", 150, 21, 20),
    ("write_b_tp",        "write_b",      "u_accbank_l0_h6", 450, 0,  None),
    ("read_disturb_up",   "read_disturb", "u_accbank_l1_h6", 200, 7,  199),
    ("read_disturb_down", "read_disturb", "u_accbank_l0_h1", 201, 26, 202),
]

# ----------------------------------------------------------------------------
# March C- on one faulty macro
# ----------------------------------------------------------------------------
# Elements as (order, value read, value written); None where there is none
ELEMENTS = [("up", None, 0), ("up", 0, 1), ("up", 1, 0), ("down", 0, 1), ("down", 1, 0), ("up", 0, None)]
ONES = (1 << WIDTH) - 1


def data_word(value, address, background):
    if background == 0:
        return ONES if value else 0
    word = 0
    for bit in range(WIDTH):
        if value ^ (bit % 2) ^ (address % 2):
            word |= 1 << bit
    return word


def cycles(two_port):
    """Each cycle as (element, read address or None, write address or None)."""
    for element, (order, read, write) in enumerate(ELEMENTS):
        addresses = list(range(WORDS)) if order == "up" else list(range(WORDS - 1, -1, -1))
        if read is None or write is None:
            for address in addresses:
                yield element, (address if read is not None else None), (address if write is not None else None)
        elif two_port:
            # Port A reads a while port B writes the word read one cycle before
            for step in range(WORDS + 1):
                yield (element,
                       addresses[step] if step < WORDS else None,
                       addresses[step - 1] if step > 0 else None)
        else:
            for address in addresses:
                yield element, address, None
                yield element, None, address


class FaultyMacro:

    def __init__(self, fault, address, bit, aggressor):
        self.fault = fault
        self.address = address
        self.bit = bit
        self.aggressor = aggressor
        self.words = [0] * WORDS

    def stored(self, address, old, word):
        if address != self.address:
            return word
        mask = 1 << self.bit
        if self.fault == "no_rise" and not old & mask and word & mask:
            return word & ~mask
        if self.fault == "no_fall" and old & mask and not word & mask:
            return word | mask
        if self.fault == "coupling" and not old & (1 << self.aggressor) and word & (1 << self.aggressor):
            return word | mask
        return word

    def write(self, address, word):
        if self.fault == "write_b" and address == self.address:
            return
        self.words[address] = self.stored(address, self.words[address], word)
        if self.fault == "alias" and address == self.aggressor:
            self.words[self.address] = word

    def read(self, address, write_address):
        word = self.words[address]
        if address == self.address:
            mask = 1 << self.bit
            if self.fault == "stuck0":
                word &= ~mask
            if self.fault == "stuck1":
                word |= mask
            if self.fault == "read_disturb" and write_address == self.aggressor:
                word ^= mask
        return word


def first_fail(fault, macro, address, bit, aggressor):
    """Element, address, background and lowest bit of the first failing read."""
    two_port = MACROS.index(macro) >= 4
    model = FaultyMacro(fault, address, bit, aggressor)
    for background in (0, 1):
        for element, read_address, write_address in cycles(two_port):
            # A read sees the words before the same cycle's write
            if read_address is not None:
                word = model.read(read_address, write_address)
                expected = data_word(ELEMENTS[element][1], read_address, background)
                if word != expected:
                    difference = word ^ expected
                    lowest = (difference & -difference).bit_length() - 1
                    return element, read_address, background, lowest
            if write_address is not None:
                model.write(write_address, data_word(ELEMENTS[element][2], write_address, background))
    return None


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
def build(folder):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    here = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
    sources = (design["files"]
               + [os.path.join(here, name) for name in ("npd_mbist_fault_pkg.sv",
                                                          "RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
                                                          "RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
                                                          "npd_mbist_fault_tb.sv")]
               + [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")])
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--timescale", "1ns/1ps",
               "+define+FUNCTIONAL", "--top-module", TOP, "-Mdir", os.path.join(folder, "obj"), "-o", TOP] + sources
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run_case(folder, case, period):
    name, fault, macro, address, bit, aggressor = case
    arguments = [os.path.join(folder, "obj", TOP), f"+period_ns={period}", f"+fault={fault}"]
    if macro:
        arguments += [f"+fault_macro={macro}", f"+fault_address={address}", f"+fault_bit={bit}"]
        if aggressor is not None:
            arguments.append(f"+fault_aggressor={aggressor}")
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=CASE_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"time-out after {CASE_SECONDS} s"
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{name}.log"), "w") as log:
        log.write(output)
    if result.returncode != 0:
        return None, f"exit code {result.returncode}"
    trouble = [line for line in output.splitlines() if TROUBLE.search(line)]
    if trouble:
        return None, trouble[0].strip()
    found = re.search(r"^MBIST RESULT status 0x([0-9a-f]{8}) record 0x([0-9a-f]{8})$", output, re.M)
    identity = re.search(r"^MBIST ID 0x([0-9a-f]{8})$", output, re.M)
    cycle_count = re.search(r"^MBIST DONE read (\d+) cycles after the start write$", output, re.M)
    if not found or not identity or not cycle_count:
        return None, "no result line"
    if int(identity.group(1), 16) != ID:
        return None, f"ID 0x{identity.group(1)}, expected 0x{ID:08x}"
    announced = re.findall(r"^MBIST FAULT (\S+) in (\S+) ", output, re.M)
    if macro and (len(announced) != 1 or announced[0][0] != fault or macro not in announced[0][1].split(".")):
        return None, f"fault not placed in exactly one macro: {announced}"
    if not macro and announced:
        return None, f"fault placed in a fault-free run: {announced}"
    return (int(found.group(1), 16), int(found.group(2), 16), int(cycle_count.group(1))), None


def fields(status, record):
    return {
        "busy":       status & 1,
        "done":       (status >> 1) & 1,
        "pass":       (status >> 2) & 1,
        "fail":       (status >> 8) & 0xFF,
        "macro":      (record >> 24) & 7,
        "address":    record & 0x1FF,
        "element":    (record >> 10) & 7,
        "background": (record >> 13) & 1,
        "bit":        (record >> 16) & 0x1F,
    }


def judge(case, result):
    """Differences between the run's results and the expected first fail."""
    _, fault, macro, address, bit, aggressor = case
    status, record, _ = result
    seen = fields(status, record)
    if macro is None:
        expected = {"busy": 0, "done": 1, "pass": 1, "fail": 0, "macro": 0, "address": 0,
                    "element": 0, "background": 0, "bit": 0}
    else:
        fail = first_fail(fault, macro, address, bit, aggressor)
        if fail is None:
            return ["the case table's fault is never found by March C-"]
        number = MACROS.index(macro)
        element, fail_address, background, lowest = fail
        expected = {"busy": 0, "done": 1, "pass": 0, "fail": 1 << number, "macro": number,
                    "address": fail_address, "element": element, "background": background, "bit": lowest}
    differences = [f"{key} {seen[key]} (expected {expected[key]})" for key in expected if seen[key] != expected[key]]
    return differences


def describe(values):
    if values["pass"]:
        return "pass"
    return (f"macro {values['macro']} address {values['address']} element {values['element']} "
            f"background {values['background']} bit {values['bit']}")


def main():
    parser = argparse.ArgumentParser(description="Self-test runs on macro models with injected faults")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mbist_faults"))
    parser.add_argument("--period", default="8.0")
    arguments = parser.parse_args()

    chosen = [case for case in CASES if not arguments.cases or case[0] in arguments.cases]
    unknown = set(arguments.cases) - {case[0] for case in CASES}
    if unknown or not chosen:
        print(f"MBIST FAULTS FAIL: unknown cases {sorted(unknown)}")
        return 1

    os.makedirs(arguments.build, exist_ok=True)
    start = time.time()
    if not build(arguments.build):
        print(f"MBIST FAULTS FAIL: build failed, see {arguments.build}/build.log")
        return 1
    print(f"build {time.time() - start:.1f} s")

    missed = 0
    for case in chosen:
        name = case[0]
        case_start = time.time()
        result, error = run_case(arguments.build, case, arguments.period)
        seconds = time.time() - case_start
        if error:
            missed += 1
            print(f"ERROR {name:<18} {error} ({seconds:.1f} s)")
            continue
        differences = judge(case, result)
        seen = fields(result[0], result[1])
        if differences:
            missed += 1
            print(f"MISS {name:<18} {', '.join(differences)} ({seconds:.1f} s)")
        else:
            print(f"OK   {name:<18} {describe(seen)}, DONE read after {result[2]} cycles ({seconds:.1f} s)")

    verdict = "PASS" if missed == 0 else "FAIL"
    print(f"MBIST FAULTS {verdict} {len(chosen) - missed} of {len(chosen)} cases as expected, "
          f"{time.time() - start:.0f} s")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
