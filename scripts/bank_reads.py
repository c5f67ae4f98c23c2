#!/usr/bin/env python3
# ============================================================================
# bank_reads.py
# Macro data pins, their read registers and clocks
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

UNESCAPE = re.compile(r"\\(.)")


def plain(name):
    return UNESCAPE.sub(r"\1", name)


def read_lef_sizes_and_pins(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        layer_rect = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, layer_rect = words[1], None
                elif words[0] == "RECT" and pin and layer_rect is None:
                    x1, y1, x2, y2 = map(float, words[1:5])
                    layer_rect = ((x1 + x2) / 2, (y1 + y2) / 2)
                    pins[macro][pin] = layer_rect
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def orient_point(x, y, width, height, orient):
    # DEF orientations, with the placed box's lower left corner at the origin
    return {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def read_def(path):
    units, components, nets = 1000.0, {}, {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name, master = plain(statement[1]), statement[2]
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED"):
                        x, y = float(statement[index + 2]), float(statement[index + 3])
                        components[name] = (master, x / units, y / units, statement[index + 5])
            elif section == "NETS" and statement[0] == "-":
                name, terms, index = plain(statement[1]), [], 2
                while index < len(statement) and statement[index] == "(":
                    terms.append((plain(statement[index + 1]), plain(statement[index + 2])))
                    index += 4
                nets[name] = terms
            statement = []
    return components, nets


def read_spef_caps(path):
    names, caps, scale = {}, {}, 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2]]
            elif line.startswith("*D_NET"):
                words = line.split()
                caps[plain(names.get(words[1], words[1]))] = float(words[2]) * scale
            elif line.startswith("*") and not caps and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                names[key] = name
    return caps


def read_pin_caps(path, cells):
    caps = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and cell in cells and pin == "D" and cell not in caps:
                caps[cell] = float(match.group(1)) * 1000.0
    return caps


def planned_macros(config):
    """Wrapper names of the macros that the flow's settings place."""
    settings = read_settings(config)
    if settings.get("macro_plan"):
        return settings["macro_plan"].split()[::4]
    return [name for group in ("north", "east", "south") for name in settings["%s_macros" % group].split()]


def read_arrivals(path):
    arrivals = {}
    with open(path) as sinks:
        next(sinks)
        for line in sinks:
            branch, pin, _, _, arrival = line.split("\t")
            arrivals[pin] = float(arrival)
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="parasitics at the slow corner")
    parser.add_argument("--sinks", required=True, help="clock sinks at the slow corner")
    parser.add_argument("--lib", required=True, help="cell Liberty at the slow corner")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--max-distance", type=float, default=100.0, help="um")
    parser.add_argument("--max-load", type=float, default=15.0, help="fF")
    parser.add_argument("--min-lead", type=float, default=0.3, help="ns")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's settings")
    args = parser.parse_args()

    sizes, pins = read_lef_sizes_and_pins(args.lef)
    components, nets = read_def(args.def_path)
    caps = read_spef_caps(args.spef)
    arrivals = read_arrivals(args.sinks)
    macros = {name: item for name, item in components.items() if item[0].startswith("RM_IHPSG13")}
    planned = planned_macros(args.config)
    if len(macros) != len(planned):
        sys.exit(f"bank_reads: {len(macros)} macros in the DEF, expected {len(planned)}")
    flop_masters = {components[name][0] for name in components if "rdata" in name}
    pin_caps = read_pin_caps(args.lib, flop_masters)

    # Each data pin's net, its one load, the distance and the load
    rows = defaultdict(list)
    faults = []
    driven = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst in macros and re.match(r"[AB]_DOUT\[\d+\]$", pin):
                driven[(inst, pin)] = net
    for (macro, pin), net in sorted(driven.items()):
        loads = [term for term in nets[net] if term != (macro, pin)]
        if not loads:
            continue
        master, x, y, orient = macros[macro]
        width, height = sizes[master]
        px, py = orient_point(*pins[master][pin], width, height, orient)
        px, py = x + px, y + py
        if len(loads) != 1 or loads[0][1] != "D" or "rdata" not in loads[0][0]:
            faults.append(f"{macro}/{pin} drives {', '.join('/'.join(load) for load in loads)}, not one read register")
            continue
        flop = loads[0][0]
        flop_master, fx, fy, _ = components[flop]
        fwidth, fheight = sizes[flop_master]
        distance = abs(fx + fwidth / 2 - px) + abs(fy + fheight / 2 - py)
        if net not in caps:
            sys.exit(f"bank_reads: net {net} has no parasitics")
        load = caps[net] + pin_caps[flop_master]
        rows[macro].append((distance, load, flop))
        if distance > args.max_distance:
            faults.append(f"{flop} lies {distance:.0f} um from {macro}/{pin}")
        if load > args.max_load:
            faults.append(f"{macro}/{pin} drives {load:.1f} fF")

    print("bank_reads: data pins against the limits of "
          f"{args.max_distance:.0f} um, {args.max_load:.0f} fF and a clock lead of {args.min_lead:.2f} ns")
    print(f"  {'macro':<18} {'pins':>4} {'distance um':>12} {'load fF':>8} {'lead ns':>8}")
    for macro in sorted(macros):
        clock = [arrivals[f"{macro}/{pin}"] for pin in ("A_CLK", "B_CLK") if f"{macro}/{pin}" in arrivals]
        flops = [arrivals.get(f"{flop}/CLK") for _, _, flop in rows[macro]]
        if not clock or not flops or None in flops:
            faults.append(f"{macro} has no clock arrival for the macro or a read register")
            continue
        lead = min(flops) - max(clock)
        if lead < args.min_lead:
            faults.append(f"{macro} is clocked {lead:.3f} ns ahead of its read registers")
        distances = [row[0] for row in rows[macro]]
        loads = [row[1] for row in rows[macro]]
        print(f"  {macro:<18} {len(rows[macro]):>4} {min(distances):>5.0f} to {max(distances):<4.0f} "
              f"{max(loads):>8.1f} {lead:>8.3f}")
    for fault in faults[:20]:
        print(f"  FAIL {fault}")
    if faults:
        buffered = sum(1 for fault in faults if fault.endswith("not one read register"))
        print(f"bank_reads: {len(faults)} faults, {buffered} of them data pins with logic before the register")
        sys.exit(1)
    print("bank_reads: pass")


if __name__ == "__main__":
    main()
