#!/usr/bin/env python3
# ============================================================================
# compare_footprint.py
# A layout's outline, pins, macros and keep-out against a release's
# ============================================================================
"""Compare the footprint of a DEF with a footprint written from another one.

The footprint is what the top level sees of the block and of its slot: the
die area, every pin with its direction, layer and shapes, the supply pins'
straps, every macro with its place and orientation, and the blockages of the
keep-out. --write writes it from a DEF; otherwise the DEF is compared with a
written footprint and every difference is listed.
"""
import argparse
import re
import sys

HEADER = "# Written by scripts/compare_footprint.py from {source}; do not edit.\n"


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def sections(path):
    """Statements of the DEF's DIEAREA, PINS, COMPONENTS and BLOCKAGES, each
    joined into one line."""
    wanted = {"PINS", "COMPONENTS", "BLOCKAGES"}
    found = {name: [] for name in wanted}
    found["DIEAREA"] = []
    current = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DIEAREA":
                    found["DIEAREA"].append(" ".join(words))
                elif words[0] in wanted:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                found[current].append(" ".join(statement))
                statement = []
    if not found["DIEAREA"]:
        raise ValueError(f"{path} has no DIEAREA")
    if not found["PINS"]:
        raise ValueError(f"{path} has no PINS section")
    return found


def footprint(path):
    """The footprint lines of a DEF, sorted so that two layouts compare line
    for line."""
    found = sections(path)
    lines = [found["DIEAREA"][0]]

    for statement in found["PINS"]:
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise ValueError(f"unparsed pin in {path}: {statement[:80]}")
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not direction or not shapes:
            raise ValueError(f"pin {name} in {path} has no direction or no shape")
        where = f"at {placed.group(1)} {placed.group(2)} {placed.group(3)}" if placed else "unplaced"
        for layer, x1, y1, x2, y2 in sorted(shapes):
            lines.append(f"PIN {name} {direction.group(1)} {where} {layer} {x1} {y1} {x2} {y2}")

    macros = 0
    for statement in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match and not match.group(2).startswith("sg13g2_"):
            lines.append("MACRO {} {} at {} {} {}".format(*match.group(1, 2, 4, 5, 6)))
            macros += 1
    if macros == 0:
        raise ValueError(f"{path} places no macro")

    for statement in found["BLOCKAGES"]:
        lines.append("BLOCKAGE " + statement.rstrip(" ;"))
    return sorted(lines)


def read_written(path):
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if not line.startswith("#")]
    if not any(line.startswith("DIEAREA") for line in lines):
        raise ValueError(f"{path} is no footprint: no DIEAREA line")
    return lines


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def differences(reference, candidate):
    reference_set, candidate_set = set(reference), set(candidate)
    missing = [line for line in reference if line not in candidate_set]
    added = [line for line in candidate if line not in reference_set]
    return missing, added


def report(reference, candidate, label):
    missing, added = differences(reference, candidate)
    pins = sum(1 for line in reference if line.startswith("PIN "))
    macros = sum(1 for line in reference if line.startswith("MACRO "))
    blockages = sum(1 for line in reference if line.startswith("BLOCKAGE "))
    print(f"compare_footprint: {label}")
    print(f"  reference: {pins} pin shapes, {macros} macros, {blockages} blockages")
    if not missing and not added:
        print("compare_footprint: PASS, outline, pins, macros and keep-out are equal")
        return True
    for line in missing[:10]:
        print(f"  only in the reference: {line}")
    for line in added[:10]:
        print(f"  only in the layout:    {line}")
    print(f"compare_footprint: FAIL, {len(missing)} reference lines missing, {len(added)} lines added")
    return False


def moved_pin(lines):
    """A copy with the first signal pin moved by one track (0.48 um)."""
    for index, line in enumerate(lines):
        words = line.split()
        if words[0] == "PIN" and words[1] not in ("VDD", "VSS") and words[3] == "at":
            words[4] = str(int(words[4]) + 480)
            moved = list(lines)
            moved[index] = " ".join(words)
            return moved, words[1]
    raise ValueError("no signal pin to move")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("footprint", help="footprint file to compare with, or to write with --write")
    parser.add_argument("--write", action="store_true", help="write the DEF's footprint")
    parser.add_argument("--source", default="a DEF", help="what the written footprint comes from")
    parser.add_argument("--fault-test", action="store_true",
                        help="compare a copy with one pin moved, which must fail")
    args = parser.parse_args()

    try:
        candidate = footprint(args.def_file)
        if args.write:
            with open(args.footprint, "w") as out:
                out.write(HEADER.format(source=args.source))
                out.write("\n".join(candidate) + "\n")
            print(f"compare_footprint: wrote {len(candidate)} lines to {args.footprint}")
            return 0
        reference = read_written(args.footprint)
        if args.fault_test:
            moved, name = moved_pin(candidate)
            if report(reference, moved, f"{args.def_file} with {name} moved by 0.48 um"):
                print("compare_footprint: FAULT MISSED, a moved pin passed")
                return 1
            print(f"compare_footprint: fault caught, the moved pin {name} failed the comparison")
            return 0
        return 0 if report(reference, candidate, f"{args.def_file} against {args.footprint}") else 1
    except (OSError, ValueError) as error:
        print(f"compare_footprint: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
