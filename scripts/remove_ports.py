#!/usr/bin/env python3
# ============================================================================
# remove_ports.py
# Copy of a gate netlist without some output ports
# ============================================================================
"""Write a copy of a flat Verilog netlist in which the named output ports of
the top become plain wires, so that an equivalence check leaves them out."""

import re
import sys


def remove_port(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError("no port %s in the module header" % port)
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        raise ValueError("no output declaration of %s" % port)
    return text


def main():
    if len(sys.argv) != 4:
        print("usage: remove_ports.py PORT IN.v OUT.v")
        return 2
    port, source, target = sys.argv[1:]
    try:
        text = remove_port(open(source).read(), port)
    except ValueError as error:
        print("remove_ports.py: %s: %s" % (source, error))
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
