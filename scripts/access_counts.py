#!/usr/bin/env python3
# ============================================================================
# access_counts.py
# SRAM reads and writes on the workload against the schedule
# ============================================================================
"""Each SRAM macro's reads and writes on the sign-off's workload, by window and
phase, held exactly to the counts that the access schedule gives."""

import argparse
import copy
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import access_power  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(PROJECT, "tests", "power", "npd_access_phase_tb.sv")
HARNESS_TOP = "npd_access_phase_tb"

# ----------------------------------------------------------------------------
# Access schedule of the single-port banks
# ----------------------------------------------------------------------------
SUBCARRIERS = 48
CANDIDATES = 48
SYMBOLS = 5
GROUPS_PER_REPETITION = 4
PAIRS_PER_BANK = 4
SEARCH_WORDS_PER_PAIR = 2
FIRST_WRITE_GROUPS = 2

BEAM_GROUP_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ACCUMULATOR_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANKS = {
    "u_accbank_l0": ACCUMULATOR_MACRO,
    "u_accbank_l1": ACCUMULATOR_MACRO,
    "u_bgbuf_p0_l0": BEAM_GROUP_MACRO,
    "u_bgbuf_p0_l1": BEAM_GROUP_MACRO,
    "u_bgbuf_p1_l0": BEAM_GROUP_MACRO,
    "u_bgbuf_p1_l1": BEAM_GROUP_MACRO,
}
PHASE_NAMES = ("accumulation", "search")


class Failure(Exception):
    pass


def schedule(reps):
    """(reads, writes) of each bank in a window's accumulation and search.

    Of a repetition's four groups, positions 0 and 2 write beam-group parity
    0 and position 1 parity 1. Position 3 writes nothing, since the next
    group has no product. Positions 1 and 3 read parity 0 and position 2
    parity 1. Every group with a product reads and writes each accumulator
    word of its candidates once, except the first writes of hop distances 1
    and 6 (groups 1 and 2), which store without a read. The search reads the
    A1 and A6 words of every candidate's pairs."""
    group_words = SUBCARRIERS * PAIRS_PER_BANK
    product_groups = (GROUPS_PER_REPETITION - 1) * reps
    accumulation = {
        "u_bgbuf_p0_l0": (2 * reps * group_words, 2 * reps * group_words),
        "u_bgbuf_p0_l1": (2 * reps * group_words, 2 * reps * group_words),
        "u_bgbuf_p1_l0": (reps * group_words, reps * group_words),
        "u_bgbuf_p1_l1": (reps * group_words, reps * group_words),
        "u_accbank_l0": ((product_groups - FIRST_WRITE_GROUPS) * group_words, product_groups * group_words),
        "u_accbank_l1": ((product_groups - FIRST_WRITE_GROUPS) * group_words, product_groups * group_words),
    }
    search_reads = SEARCH_WORDS_PER_PAIR * CANDIDATES * PAIRS_PER_BANK
    search = {bank: (search_reads if macro == ACCUMULATOR_MACRO else 0, 0) for bank, macro in BANKS.items()}
    return {"accumulation": accumulation, "search": search}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_windows(path):
    """Carrier, repetitions and beats of each window of a case set, in order."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    windows = []
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            values = [int(fields[0]), int(fields[2]), int(fields[4])]
        except (IndexError, ValueError):
            raise Failure("%s: cannot read %r" % (path, line))
        if len(fields) != 6:
            raise Failure("%s: %r is not a whole window of six fields" % (path, line))
        carrier, reps, beats = values
        if reps < 1 or beats != GROUPS_PER_REPETITION * reps * SUBCARRIERS * SYMBOLS:
            raise Failure("%s: %d beats do not make %d repetitions" % (path, beats, reps))
        windows.append({"carrier": carrier, "reps": reps, "beats": beats})
    if not windows:
        raise Failure("%s lists no window" % path)
    return windows


def test_name(plusargs):
    names = [word.split("=", 1)[1] for word in plusargs if word.startswith("+test=")]
    if len(names) != 1:
        raise Failure("the workload %s names no single bench test" % " ".join(plusargs))
    return names[0]


def check_run(text, log):
    """The bench must end with BENCH PASS, with no failure, error or failed
    assertion anywhere in its log."""
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise Failure("the workload run did not pass, see %s" % log)
    for mark in ("BENCH FAIL", "%Error", "%Fatal", "Assertion failed"):
        if mark in text:
            raise Failure("the workload run shows %r, see %s" % (mark, log))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(root, out, config, threads):
    design = json.load(open(os.path.join(root, "design.json")))
    macros = design.get("macros") or []
    if sorted(macros) != sorted(set(BANKS.values())):
        raise Failure("the release's macros (%s) are not the single-port banks that the schedule describes"
                      % " ".join(macros))
    power = access_power.read_config(config, root)
    if power.get("from_ns") is not None or power.get("to_ns") is not None:
        raise Failure("the power window of %s is not the whole run, which the schedule counts" % config)
    plusargs, workload = access_power.workload_plusargs(power, design)
    plusargs = plusargs + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]
    if not os.path.exists(HARNESS):
        raise Failure("missing %s" % HARNESS)
    harnessed = copy.deepcopy(design)
    harnessed["bench"]["top"] = HARNESS_TOP
    harnessed["bench"]["files"] = harnessed["bench"]["files"] + [HARNESS]
    binary = access_power.build_simulation(root, harnessed, out, threads)
    log = os.path.join(out, "workload.log")
    access_power.simulate(binary, root, plusargs, log)
    json.dump({"workload": workload, "plusargs": plusargs}, open(os.path.join(out, "run.json"), "w"), indent=1)
    return log


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
def bank_of(instance):
    bank = instance.split(".")[0]
    if bank not in BANKS:
        raise Failure("counted macro %s is no bank of the schedule" % instance)
    return bank


def parse(text, log):
    """Totals as the power count reads them, edges by phase and the windows
    that the harness saw."""
    phase_lines = []
    other = []
    for line in text.splitlines():
        (phase_lines if line.startswith("ACCESS_PHASE") else other).append(line)
    totals = access_power.read_counts("\n".join(other))
    if not totals:
        raise Failure("the run prints no access counts, see %s" % log)

    phases = {}
    windows = []
    stray = None
    for line in phase_lines:
        words = line.split()
        try:
            if words[0] == "ACCESS_PHASE" and len(words) == 20:
                instance = access_power.instance_of(words[1])
                key = (instance, words[2], int(words[3]))
                if key in phases:
                    raise Failure("phase %d of %s port %s is counted twice" % (key[2], instance, key[1]))
                phases[key] = [int(value) for value in words[4:]]
            elif words[0] == "ACCESS_PHASE_WINDOW" and len(words) == 8:
                values = [int(value) for value in words[1:]]
                windows.append(dict(zip(("index", "carrier", "beats", "searches", "opened", "launched", "ended"),
                                        values)))
            elif words[0] == "ACCESS_PHASE_STRAY" and len(words) == 3 and stray is None:
                stray = [int(value) for value in words[1:]]
            else:
                raise ValueError
        except ValueError:
            raise Failure("cannot read the counter line %r" % line)
    if stray is None:
        raise Failure("the harness gives no stray search count, see %s" % log)
    if not phases:
        raise Failure("the run prints no counts by phase, see %s" % log)
    return totals, phases, windows, stray


def classify(edges, liberty, letter, label):
    """Reads and writes of an edge count, as the power count books them."""
    priced = access_power.price_port(liberty, letter, {"edges": edges, "pins": {}}, label)
    return {key: priced[key] for key in ("reads", "writes", "bist_reads", "bist_writes")}


def measured(totals, phases, liberties):
    """Reads and writes of every bank by phase number, after the phase counts
    have been held to the totals."""
    numbers = sorted({key[2] for key in phases})
    if numbers != list(range(len(numbers))):
        raise Failure("the phase numbers %s are not 0 to %d" % (numbers, len(numbers) - 1))
    banks = {}
    for instance, ports in totals.items():
        bank = bank_of(instance)
        if bank in banks:
            raise Failure("bank %s is counted twice" % bank)
        banks[bank] = instance
    missing = sorted(set(BANKS) - set(banks))
    if missing:
        raise Failure("no counts of %s" % " ".join(missing))
    counted_ports = {(instance, letter) for instance, ports in totals.items() for letter in ports}
    stray_ports = sorted({(key[0], key[1]) for key in phases} - counted_ports)
    if stray_ports:
        raise Failure("counts by phase of %s without totals" % " ".join("%s %s" % port for port in stray_ports))

    result = {}
    for bank, instance in sorted(banks.items()):
        liberty = liberties[BANKS[bank]]
        for letter, port in sorted(totals[instance].items()):
            summed = [0] * 16
            for number in numbers:
                edges = phases.get((instance, letter, number))
                if edges is None:
                    raise Failure("%s port %s has no count of phase %d" % (bank, letter, number))
                summed = [a + b for a, b in zip(summed, edges)]
                counted = classify(edges, liberty, letter, bank)
                slot = result.setdefault(bank, {}).setdefault(number, dict.fromkeys(counted, 0))
                for key, value in counted.items():
                    slot[key] += value
            if summed != port["edges"]:
                raise Failure("the phase counts of %s port %s do not add up to its whole-run counts" % (bank, letter))
    return result


def compare(counts, seen, stray, windows):
    """Rows of the table and the faults, in the order they are printed."""
    faults = []
    if stray[0]:
        faults.append("%d searches started outside an accumulation" % stray[0])
    if stray[1]:
        faults.append("%d windows past the last phase that the harness numbers" % stray[1])
    if len(seen) != len(windows):
        faults.append("the run opened %d windows, the case set has %d" % (len(seen), len(windows)))
    for index, (window, run) in enumerate(zip(windows, seen)):
        if run["index"] != index or run["carrier"] != window["carrier"] or run["beats"] != window["beats"]:
            faults.append("window %d took %d beats of carrier %d, the case set gives %d of carrier %d"
                          % (index, run["beats"], run["carrier"], window["beats"], window["carrier"]))
        if run["searches"] != 1:
            faults.append("window %d saw %d searches" % (index, run["searches"]))

    rows = []

    def hold(bank, window, carrier, phase, where, counted, expected):
        row = [bank, window, carrier, phase]
        for key, value in zip(("reads", "writes"), expected):
            got = counted.get(key) if counted is not None else None
            row += ["-" if got is None else str(got), str(value)]
            if got is None:
                faults.append("%s %s: no %s counted" % (bank, where, key))
            elif got != value:
                faults.append("%s %s: %d %s counted, %d expected" % (bank, where, got, key, value))
        rows.append(row)

    for index, window in enumerate(windows):
        expected = schedule(window["reps"])
        for offset, phase in enumerate(PHASE_NAMES):
            number = 2 * index + 1 + offset
            where = "window %d %s" % (index, phase)
            for bank in sorted(BANKS):
                hold(bank, str(index), str(window["carrier"]), phase, where, counts[bank].get(number),
                     expected[phase][bank])
    for bank in sorted(BANKS):
        hold(bank, "-", "-", "outside", "outside the windows", counts[bank].get(0), (0, 0))
    for bank in sorted(BANKS):
        tests = {"reads": sum(slot["bist_reads"] for slot in counts[bank].values()),
                 "writes": sum(slot["bist_writes"] for slot in counts[bank].values())}
        hold(bank, "-", "-", "self-test", "on the self-test side", tests, (0, 0))

    # Phases past the case set's windows are never opened
    last = 2 * len(windows)
    for bank in sorted(BANKS):
        for number, slot in sorted(counts[bank].items()):
            if number > last and any(slot.values()):
                faults.append("%s has accesses in phase %d, past the case set's windows" % (bank, number))
    return rows, faults


def evaluate(text, log, windows, liberties):
    check_run(text, log)
    totals, phases, seen, stray = parse(text, log)
    counts = measured(totals, phases, liberties)
    return compare(counts, seen, stray, windows)


def print_table(workload, cases, windows, rows):
    print("Workload %s, case set %s: %d windows, repetitions %s" % (
        workload, cases, len(windows), " ".join(str(window["reps"]) for window in windows)))
    print()
    header = ["macro", "window", "carrier", "phase", "reads", "expected", "writes", "expected"]
    marked = [row + ["MISMATCH" if row[4] != row[5] or row[6] != row[7] else ""] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header + [""], *marked)]
    rule = "  ".join("=" * width for width in widths[:-1])
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in marked:
        print(("  ".join(cell.ljust(width) if index < 4 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(row[:-1], widths))) + "  " + row[-1]).rstrip())
    print(rule)
    print()


# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------
def damaged_logs(text):
    """Copies of a passing run's log with one fault each."""
    lines = text.splitlines()

    def find(prefix, phase=None):
        return [index for index, line in enumerate(lines)
                if line.startswith(prefix) and (phase is None or line.split()[3] == str(phase))]

    def edited(changes, extra=()):
        copy_lines = [changes.get(index, line) for index, line in enumerate(lines)]
        return "\n".join([line for line in copy_lines if line is not None] + list(extra))

    def edge_added(phase, state):
        # The whole-run count gains the same edge, so that only the phase is off
        index = find("ACCESS_PHASE ", phase)[0]
        words = lines[index].split()
        words[4 + state] = str(int(words[4 + state]) + 1)
        total = next(i for i in find("ACCESS_EDGES ") if lines[i].split()[1:3] == words[1:3])
        totals = lines[total].split()
        totals[3 + state] = str(int(totals[3 + state]) + 1)
        return edited({index: " ".join(words), total: " ".join(totals)})

    phase_line = find("ACCESS_PHASE ")[0]
    windows = find("ACCESS_PHASE_WINDOW ")
    unsearched = lines[windows[0]].split()
    unsearched[4] = "0"
    verdict = max(index for index, line in enumerate(lines) if line.startswith("BENCH"))
    return [
        ("a read more in a search", edge_added(2, 0b0101)),
        ("a write outside the phases", edge_added(0, 0b0110)),
        ("a self-test read", edge_added(1, 0b1101)),
        ("a phase count lost", edited({phase_line: None})),
        ("an unreadable counter line", edited({phase_line: lines[phase_line][:-3]})),
        ("a search never seen", edited({windows[0]: " ".join(unsearched)})),
        ("a window never seen", edited({windows[-1]: None})),
        ("a run that fails", edited({verdict: "BENCH FAIL workload: 1 errors"})),
        ("a failed assertion", edited({verdict: "%Error: rtl/npd_sram_sp.sv:170: Assertion failed"},
                                      ["BENCH PASS"])),
    ]


def fault_test(text, log, windows, liberties):
    caught = 0
    cases = damaged_logs(text)
    for label, damaged in cases:
        try:
            faults = evaluate(damaged, log, windows, liberties)[1]
            message = faults[0] if faults else None
        except (Failure, access_power.Failure) as error:
            message = str(error)
        if message:
            caught += 1
            print("access_counts: %s: %s" % (label, message))
        print("access_counts: fault %-28s %s" % (label, "caught" if message else "MISSED"))
    print("access_counts: %d of %d faults caught" % (caught, len(cases)))
    return caught == len(cases)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="sign-off configuration whose [power] names the workload")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--root", default=".", help="project tree to simulate")
    parser.add_argument("--cases", help="case set folder of the workload; default tests/cases/TEST")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="the last run's log in OUT, no simulation")
    parser.add_argument("--fault-test", action="store_true", help="damaged logs must fail; implies --reuse")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    started = time.time()
    try:
        os.makedirs(out, exist_ok=True)
        liberties = {macro: access_power.read_macro_liberty(macro) for macro in sorted(set(BANKS.values()))}
        log = os.path.join(out, "workload.log")
        if args.reuse or args.fault_test:
            if not os.path.exists(log) or not os.path.exists(os.path.join(out, "run.json")):
                raise Failure("no run in %s: run without --reuse first" % out)
        else:
            simulate(root, out, args.config, args.threads)
        run = json.load(open(os.path.join(out, "run.json")))
        cases = args.cases or os.path.join("tests", "cases", test_name(run["plusargs"]))
        windows = read_windows(os.path.join(root, cases, "windows.txt"))
        text = open(log).read()
        if args.fault_test:
            check_run(text, log)
            return 0 if fault_test(text, log, windows, liberties) else 1
        rows, faults = evaluate(text, log, windows, liberties)
        print_table(run["workload"], cases, windows, rows)
        json.dump({"windows": windows, "rows": rows, "faults": faults},
                  open(os.path.join(out, "access_counts.json"), "w"), indent=1)
    except (Failure, access_power.Failure) as error:
        print("access_counts: FAIL %s" % error)
        return 1
    print("access_counts: %d counts of %d macros checked in %.0f s" % (2 * len(rows), len(BANKS),
                                                                       time.time() - started))
    if faults:
        print("access_counts: FAIL %s (%d mismatches)" % (faults[0], len(faults)))
        return 1
    print("access_counts: PASS, every count equals the schedule's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
