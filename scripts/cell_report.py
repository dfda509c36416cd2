#!/usr/bin/env python3
"""Count the cells of a gate netlist by threshold voltage and by module."""

import argparse
import collections
import gzip
import re
import sys

VT_SUFFIXES = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def read_lef(paths):
    """Return {macro: (area, {pin: direction}, class)} from LEF files."""
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, {}, ""]
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1]) * float(words[3])
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name][2] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name][1][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\S")


def read_netlist(path):
    """Return (top, instances) with instances as [(cell, name, {pin: net})]."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    statements = text.split(";")
    top = None
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    keywords = {"input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            top = statement.split(None, 2)[1].split("(")[0]
            continue
        if first in keywords or statement.startswith("endmodule"):
            continue
        match = pattern.match(statement)
        if not match:
            raise SystemExit(f"cell_report: cannot read netlist statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip()
        instances.append((cell, name.lstrip("\\"), pins))
    if top is None:
        raise SystemExit("cell_report: no module in netlist")
    return top, instances


def vt_of(cell):
    for suffix, vt in VT_SUFFIXES:
        if cell.endswith(suffix):
            return vt
    return None


def module_of(name, top):
    return name.split(".", 1)[0] if "." in name else top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[], help="a hardened block without a LEF yet")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    for box in args.blackbox:
        macros.setdefault(box, [0.0, {}, "BLOCK"])
    top, instances = read_netlist(args.netlist)

    unknown = sorted({cell for cell, _, _ in instances if cell not in macros})
    if unknown:
        raise SystemExit(f"cell_report: cells without LEF: {' '.join(unknown[:10])}")

    # drivers and readers of each net
    driver = {}
    readers = collections.defaultdict(list)
    for index, (cell, _, pins) in enumerate(instances):
        directions = macros[cell][1]
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(pin, "INPUT") == "OUTPUT":
                driver[net] = index
            else:
                readers[net].append(index)

    # combinational cells go with the nearest register or macro they feed
    owner = {}
    frontier = collections.deque()
    for index, (cell, name, pins) in enumerate(instances):
        sequential = cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or macros[cell][2] == "BLOCK"
        if sequential:
            owner[index] = module_of(name, top)
            frontier.append(index)
    while frontier:
        index = frontier.popleft()
        cell, _, pins = instances[index]
        for pin, net in pins.items():
            if macros[cell][1].get(pin) == "OUTPUT" or net not in driver:
                continue
            source = driver[net]
            if source not in owner:
                owner[source] = owner[index]
                frontier.append(source)

    by_vt = collections.Counter()
    area_vt = collections.Counter()
    by_module = collections.Counter()
    area_module = collections.Counter()
    registers = collections.Counter()
    block_lines = []
    for index, (cell, name, pins) in enumerate(instances):
        area = macros[cell][0]
        if macros[cell][2] == "BLOCK":
            block_lines.append(f"{name:28} {cell:28} {area:10.1f}")
            continue
        vt = vt_of(cell) or "other"
        by_vt[vt] += 1
        area_vt[vt] += area
        module = owner.get(index, top)
        by_module[module] += 1
        area_module[module] += area
        if cell.startswith(("DFF", "SDF")):
            registers[module] += 1

    total = sum(by_vt.values())
    total_area = sum(area_vt.values())
    lines = [f"netlist {args.netlist}, top {top}", "", "cells by threshold voltage", ""]
    lines.append(f"{'vt':8} {'cells':>8} {'share':>7} {'area_um2':>10}")
    for vt in ("RVT", "LVT", "SLVT", "other"):
        if by_vt[vt] or vt != "other":
            share = 100.0 * by_vt[vt] / total if total else 0.0
            lines.append(f"{vt:8} {by_vt[vt]:8d} {share:6.1f}% {area_vt[vt]:10.1f}")
    lines.append(f"{'total':8} {total:8d} {'':7} {total_area:10.1f}")
    lines += ["", "cells by module (a gate counts with the nearest register or macro that it feeds)", ""]
    lines.append(f"{'module':28} {'cells':>8} {'registers':>9} {'area_um2':>10}")
    for module, count in sorted(by_module.items(), key=lambda item: -item[1]):
        lines.append(f"{module:28} {count:8d} {registers[module]:9d} {area_module[module]:10.1f}")
    if block_lines:
        lines += ["", "macros and hardened blocks", ""]
        lines += sorted(block_lines)
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
