#!/usr/bin/env python3
# ============================================================================
# drop_share.py
# Static drop of each rail against the block's share
# ============================================================================
"""Hold each rail's static drop from a sign-off report to the block's share.

The sign-off's limit of 3% is the chip's, shared with the top level's grid,
and the block keeps at most 0.1% of it on each rail. Exit status 1 when a
rail is over the share, when the report lacks the drop of a rail, or when a
line of it cannot be read. --power-limit also holds the run's power to a
bound, as for the self-test's run against the accumulation phase. With
--fault-test, damaged copies of the report must fail.
"""

import argparse
import copy
import json
import re
import sys
import tempfile

RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+)")


class Failure(Exception):
    pass


def drops(report):
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError):
        raise Failure("the report has no ir check")
    found = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise Failure("cannot read the drop of %s: %r" % (name, item.get("text")))
        found[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), match.group(3))
    for rail in RAILS:
        if rail not in found:
            raise Failure("the report gives no drop for %s" % rail)
    return found


def power(report):
    try:
        return float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise Failure("the report gives no power_mw")


def judge(report, share, power_limit=None):
    faults = []
    if power_limit is not None:
        milliwatts = power(report)
        verdict = "pass" if milliwatts <= power_limit else "FAIL"
        print("drop_share: power %.3f mW, at most %.2f mW: %s" % (milliwatts, power_limit, verdict))
        if milliwatts > power_limit:
            faults.append("power")
    for rail, (percent, millivolts, where) in sorted(drops(report).items()):
        verdict = "pass" if percent <= share else "FAIL"
        print("drop_share: %-3s %.4f%% (%.3f mV at %s), share %.2f%%: %s"
              % (rail, percent, millivolts, where, share, verdict))
        if percent > share:
            faults.append(rail)
    return faults


def fault_test(report, share, power_limit=None):
    cases = []
    if power_limit is not None:
        hot = copy.deepcopy(report)
        hot["figures"]["power_mw"] = power_limit * 1.1
        cases.append(("power over the limit", hot))
        unpowered = copy.deepcopy(report)
        del unpowered["figures"]["power_mw"]
        cases.append(("power missing", unpowered))
    over = copy.deepcopy(report)
    item = next(item for item in over["checks"]["ir"]["items"] if item["name"] == "drop/VSS")
    item["text"] = ITEM.sub(lambda m: "%.6f %% (at most 3), %s mV at %s" % (share * 1.5, m.group(2), m.group(3)),
                            item["text"])
    cases.append(("VSS over the share", over))
    missing = copy.deepcopy(report)
    missing["checks"]["ir"]["items"] = [item for item in missing["checks"]["ir"]["items"]
                                        if item["name"] != "drop/VDD"]
    cases.append(("VDD missing", missing))
    garbled = copy.deepcopy(report)
    garbled["checks"]["ir"]["items"][0]["text"] = "drop unknown"
    cases.append(("unreadable item", garbled))
    cases.append(("no ir check", {"checks": {}}))
    caught = 0
    for label, case in cases:
        try:
            failed = bool(judge(case, share, power_limit))
        except Failure as error:
            print("drop_share: %s: %s" % (label, error))
            failed = True
        caught += failed
        print("drop_share: fault %-20s %s" % (label, "caught" if failed else "MISSED"))
    print("drop_share: %d of %d faults caught" % (caught, len(cases)))
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--share", type=float, default=0.1, help="the block's share of the drop, in %%")
    parser.add_argument("--power-limit", type=float, help="bound on the run's power, in mW")
    parser.add_argument("--fault-test", action="store_true")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        if args.fault_test:
            return 0 if fault_test(report, args.share, args.power_limit) else 1
        faults = judge(report, args.share, args.power_limit)
    except (OSError, ValueError, Failure) as error:
        print("drop_share: FAIL %s" % error)
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
