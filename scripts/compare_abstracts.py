#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py
# One abstract's outline, pins and obstructions against another's
# ============================================================================
import argparse
import difflib
import sys


def geometry(path):
    # Antenna values follow each layout's own wiring and are left out
    kept, antenna = [], 0
    with open(path) as lef:
        for line in lef:
            if line.lstrip().startswith("ANTENNA"):
                antenna += 1
                continue
            kept.append(line.rstrip("\n"))
    return kept, antenna


def summary(lines):
    size = next((line.split() for line in lines if line.lstrip().startswith("SIZE")), None)
    pins = sum(1 for line in lines if line.lstrip().startswith("PIN "))
    rects = sum(1 for line in lines if line.lstrip().startswith("RECT"))
    return size, pins, rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the released layout")
    parser.add_argument("candidate", help="abstract of the new layout")
    args = parser.parse_args()

    reference, reference_antenna = geometry(args.reference)
    candidate, candidate_antenna = geometry(args.candidate)
    size, pins, rects = summary(reference)
    if size is None or pins == 0:
        sys.exit(f"compare_abstracts: {args.reference} has no SIZE or no pin")
    print(f"compare_abstracts: {args.candidate} against {args.reference}")
    print(f"  reference  SIZE {size[1]} BY {size[3]}, {pins} pins, {rects} rectangles, "
          f"{reference_antenna} antenna lines")
    size, pins, rects = summary(candidate)
    print(f"  candidate  SIZE {size[1] if size else '?'} BY {size[3] if size else '?'}, {pins} pins, "
          f"{rects} rectangles, {candidate_antenna} antenna lines")

    difference = list(difflib.unified_diff(reference, candidate, "reference", "candidate", n=0, lineterm=""))
    if difference:
        for line in difference[:20]:
            print(f"  {line}")
        print(f"compare_abstracts: FAIL, {sum(1 for line in difference if line[:1] in '+-') - 2} lines differ "
              "outside the antenna values")
        sys.exit(1)
    print("compare_abstracts: PASS, outline, pins, keep-out and obstructions are equal line for line; "
          "only the antenna values differ")


if __name__ == "__main__":
    main()
