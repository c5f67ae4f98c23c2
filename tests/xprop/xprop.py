#!/usr/bin/env python3
# ============================================================================
# xprop.py
# File list and verdict of the four-state reset check
# ============================================================================
"""File list and verdict of the four-state simulation of tests/xprop.

'prepare FOLDER MODELS...' writes FOLDER/files.f with the RTL of design.json,
the given cell and SRAM models and the bench. With --fault, npd_regs.sv is
replaced by a copy in FOLDER whose s_axi_bvalid flop has lost its reset, and
the run must then fail.

'judge LOG CODE' passes only when the simulator exited with CODE 0, the bench
ended on XPROP PASS and nothing failed on the way.
"""

import argparse
import json
import os
import re
import sys

BENCH = "tests/xprop/npd_xprop_tb.sv"
FAULT_FILE = "rtl/npd_regs.sv"
FAULT_LINE = re.compile(r"^\s*s_axi_bvalid\s*<=\s*1'b0;\s*$", re.M)


def prepare(folder, models, fault):
    os.makedirs(folder, exist_ok=True)
    design = json.load(open("design.json"))
    files = list(design["files"])
    for path in files + models + [BENCH]:
        if not os.path.exists(path):
            sys.exit(f"xprop: {path} is missing")

    # The first clear of s_axi_bvalid is the one in the reset branch.
    if fault:
        text = open(FAULT_FILE).read()
        match = FAULT_LINE.search(text)
        if not match:
            sys.exit(f"xprop: no reset of s_axi_bvalid found in {FAULT_FILE}")
        broken = os.path.join(folder, os.path.basename(FAULT_FILE))
        open(broken, "w").write(text[:match.start()] + text[match.end() + 1:])
        files[files.index(FAULT_FILE)] = broken
        print(f"xprop: {broken} has s_axi_bvalid without its reset")

    with open(os.path.join(folder, "files.f"), "w") as out:
        out.write("\n".join(["-DFUNCTIONAL"] + files + models + [BENCH]) + "\n")


def judge(log, code):
    if not os.path.exists(log):
        print(f"xprop: FAIL, {log} is missing")
        return 1
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line.startswith("XPROP")]
    print("\n".join(verdicts))

    # Assertions of the RTL that fired, by place
    fired = {}
    for line in lines:
        if re.search(r"assert", line, re.I) and re.search(r"fail|error", line, re.I):
            place = re.search(r"([\w/.]+\.sv):(\d+)", line)
            key = f"{place.group(1)}:{place.group(2)}" if place else line.strip()
            fired[key] = fired.get(key, 0) + 1
    for place, count in sorted(fired.items()):
        print(f"xprop: assertion {place} failed {count} times")

    passed = code == 0 and verdicts and verdicts[-1] == "XPROP PASS" and not fired \
        and "XPROP FAIL" not in verdicts
    if not verdicts:
        print(f"xprop: the bench printed no verdict, see {log}")
        for line in lines[-15:]:
            print("  " + line)
    print(f"xprop: simulator exit {code}, {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("prepare")
    files.add_argument("folder")
    files.add_argument("models", nargs="*")
    files.add_argument("--fault", action="store_true")
    verdict = commands.add_parser("judge")
    verdict.add_argument("log")
    verdict.add_argument("code", type=int)
    args = parser.parse_args()

    if args.command == "prepare":
        prepare(args.folder, args.models, args.fault)
        return 0
    return judge(args.log, args.code)


if __name__ == "__main__":
    sys.exit(main())
