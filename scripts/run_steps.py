#!/usr/bin/env python3
# ============================================================================
# run_steps.py
# Make targets run as timed steps, groups side by side
# ============================================================================
"""Make targets run as timed steps, groups of steps side by side.

A group is a list of make targets that run in order. A target written with a
trailing ! is a layout stage: when it fails, the group's later steps are not
run and count as failed. Groups share no build folder, so they may run at
once; --jobs bounds how many do.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import threading
import time

print_lock = threading.Lock()


def parse_group(text):
    name, _, steps = text.partition(":")
    if not steps:
        name, steps = text.split()[0], text
    parsed = []
    for word in steps.split():
        parsed.append((word.rstrip("!"), word.endswith("!")))
    if not parsed:
        raise SystemExit("run_steps: group %r has no step" % text)
    return name.strip(), parsed


def run_step(step, logs):
    log = os.path.join(logs, step + ".log")
    started = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(["make", "--no-print-directory", "-j1", step], stdout=handle,
                              stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    seconds = time.time() - started
    verdict = "PASS" if code == 0 else "FAIL"
    with print_lock:
        with open(log, errors="replace") as handle:
            sys.stdout.write(handle.read())
        print("STEP %s %s %d s" % (step, verdict, round(seconds)), flush=True)
    return verdict, seconds


def run_group(group, logs):
    name, steps = group
    results = []
    broken = None
    for step, is_stage in steps:
        if broken:
            with print_lock:
                print("STEP %s NOT RUN after %s" % (step, broken), flush=True)
            results.append((step, "NOT RUN", 0.0))
            continue
        verdict, seconds = run_step(step, logs)
        results.append((step, verdict, seconds))
        if verdict != "PASS" and is_stage:
            broken = step
    return name, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("groups", nargs="+", help="NAME: STEP STEP! ...")
    parser.add_argument("--first", action="append", default=[], help="a step run alone before the groups")
    parser.add_argument("--jobs", type=int, default=4, help="groups at once")
    parser.add_argument("--logs", required=True, help="folder for each step's log")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    groups = [parse_group(text) for text in args.groups]
    steps = [step for _, group in groups for step, _ in group] + args.first
    if len(steps) != len(set(steps)):
        raise SystemExit("run_steps: a step is named twice")

    started = time.time()
    results = []
    first_failed = False
    for step in args.first:
        verdict, seconds = run_step(step, args.logs)
        results.append(("first", [(step, verdict, seconds)]))
        first_failed = first_failed or verdict != "PASS"
    if first_failed:
        for name, group in groups:
            for step, _ in group:
                print("STEP %s NOT RUN after %s" % (step, " ".join(args.first)), flush=True)
            results.append((name, [(step, "NOT RUN", 0.0) for step, _ in group]))
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_group, group, args.logs) for group in groups]
            results += [future.result() for future in futures]
    elapsed = time.time() - started

    # Summary in group order
    print()
    print("%-12s %-26s %-8s %6s" % ("group", "step", "verdict", "s"))
    passed = failed = 0
    for name, group in results:
        for step, verdict, seconds in group:
            print("%-12s %-26s %-8s %6d" % (name, step, verdict, round(seconds)))
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1
    print("test: %d passed, %d failed, %d s with %d groups at once" % (passed, failed, round(elapsed), args.jobs))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
