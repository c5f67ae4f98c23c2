#!/usr/bin/env python3
# ============================================================================
# check_slack.py
# Worst setup and hold slack of report sessions
# ============================================================================
"""Hold the worst setup and hold slack of each report session to zero or more."""

import argparse
import os
import sys
import tempfile


def read(path):
    fields = open(path).read().split()
    if len(fields) != 7:
        raise ValueError("%s: %d fields, not 7" % (path, len(fields)))
    stage, mode, corner = fields[:3]
    setup, setup_tns, hold, hold_tns = (float(value) for value in fields[3:])
    return stage, mode, corner, setup, hold


def check(paths):
    failed = 0
    for path in paths:
        stage, mode, corner, setup, hold = read(path)
        verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
        failed += verdict == "FAIL"
        print("%s  %s %s %s: setup %+.3f ns, hold %+.3f ns" % (verdict, stage, mode, corner, setup, hold))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slack", nargs="+", help="slack.tsv of each session")
    parser.add_argument("--fault-test", action="store_true")
    args = parser.parse_args()

    try:
        if not args.fault_test:
            failed = check(args.slack)
            print("check_slack: %s" % ("PASS" if not failed else "FAIL, %d sessions with negative slack" % failed))
            return 1 if failed else 0

        # Damaged copies: setup and hold made negative in turn, and a cut line
        caught = 0
        fields = open(args.slack[0]).read().split()
        faults = {"setup": fields[:3] + ["-0.001"] + fields[4:], "hold": fields[:5] + ["-0.001"] + fields[6:],
                  "cut": fields[:5]}
        with tempfile.TemporaryDirectory() as folder:
            for name, values in faults.items():
                path = os.path.join(folder, name + ".tsv")
                open(path, "w").write("\t".join(values) + "\n")
                try:
                    failed = check([path])
                except ValueError as error:
                    print("refused: %s" % error)
                    failed = 1
                caught += failed > 0
                print("fault %s: %s" % (name, "caught" if failed else "MISSED"))
        print("check_slack: %d of %d faults caught" % (caught, len(faults)))
        return 0 if caught == len(faults) else 1
    except (OSError, ValueError) as error:
        print("check_slack: FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
