#!/usr/bin/env python3
"""Standard-cell power by function and leakage by threshold voltage, for the dark and workload
runs at SS and TT, from the per-cell power that scripts/checks/power_breakdown.tcl writes.

A register, clock gate or SRAM takes its group from the clock that reaches its clock pin,
traced from the clock ports through buffers, inverters and clock gates: a bank clock gives
the capture groups (input_data and entry_data are the data registers), core_clk past a
clock gate the gated logic, core_clk without one the free logic. The cells of a clock
tree take the tree of the clock that they pass on, and the root clock gates belong to the
core_clk tree. A combinational cell takes the group of the nearest registers, SRAM or gate
enables that it feeds (the most pins wins, ties in the order of GROUPS), failing that of
the nearest registers that drive it, and failing both it goes to other.
"""

import argparse
import collections
import gzip
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from report import commit  # noqa: E402

RUNS = ("dark", "workload")
CORNERS = ("ss", "tt")
SUM_TOLERANCE_PCT = 0.5
ANNOTATION_LIMIT_PCT = 95.0

GROUPS = (
    ("capture_data", "(a) capture, data registers and logic"),
    ("capture_other", "(a) capture, other registers and logic"),
    ("bank_tree", "(b) bank clock trees"),
    ("core_tree", "(c) core_clk free tree and root gates"),
    ("free_logic", "(d) free core_clk logic"),
    ("gated_logic", "(e) gated logic"),
    ("gated_tree", "(e) gated clock trees"),
    ("other", "(f) other logic"),
)
GROUP_ORDER = {key: index for index, (key, _) in enumerate(GROUPS)}

CLOCK_PORTS = ("core_clk", "bank_clk0", "bank_clk1", "bank_clk2", "bank_clk3")
CLOCK_PINS = ("CLK", "rclk", "wclk")
DATA_REGISTER = re.compile(r"u_capture\.(input_data|entry_data)\b")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeregfile_")
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(SL|L|R)$")
VTS = ("SL", "L", "R")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PARTS = ("registers", "gates", "logic")
PARTITION = re.compile(r"^u_bank\d/")
FAMILY_SUFFIX = re.compile(r"\$_\w+$")
FAMILY_INDEX = re.compile(r"\[\d+\]")
FAMILIES_SHOWN = 8

# cells whose leakage gives the kit's ratio between threshold voltages
RATIO_CELLS = ("INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "AO21x1", "XOR2x2", "FAx1", "SDFHx1")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error


def read_report(path):
    """Standard-cell (internal, switching, leakage, total) in W and the annotated share in %."""
    text = read_text(path)
    head, separator, table = text.partition("Group ")
    if not separator:
        raise Unreadable(f"{path}: no power table")
    sources = {}
    for line in head.splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            sources[words[0]] = int(words[1])
    if "unannotated" not in sources or sum(sources.values()) == 0:
        raise Unreadable(f"{path}: no annotation of the activity")
    annotated = 100.0 * (1 - sources["unannotated"] / sum(sources.values()))
    rows = {}
    for group in ("Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", table, flags=re.M)
        if not match:
            raise Unreadable(f"{path}: no {group} row")
        rows[group] = [float(value) for value in match.groups()]
    cells = [total - macro - pad for total, macro, pad in zip(rows["Total"], rows["Macro"], rows["Pad"])]
    return cells, annotated


def read_cell_power(path):
    try:
        entries = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}") from error
    power = {}
    for entry in entries:
        name = entry["name"].replace("\\[", "[").replace("\\]", "]")
        power[name] = (entry["internal"], entry["switching"], entry["leakage"])
    if not power:
        raise Unreadable(f"{path}: no cells")
    return power


def read_connections(path):
    """{cell: master}, {cell: [(pin, direction, net)]}"""
    masters = {}
    pins = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if len(fields) < 2 or (len(fields) - 2) % 3:
            raise Unreadable(f"{path}: unreadable line: {line[:120]}")
        masters[fields[0]] = fields[1]
        pins[fields[0]] = [tuple(fields[index:index + 3]) for index in range(2, len(fields), 3)]
    if not masters:
        raise Unreadable(f"{path}: no cells")
    return masters, pins


def read_liberty_leakage(paths):
    """{master: leakage in W} from each cell's leakage without a when condition."""
    leakage = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}") from error
        unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?", text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "", None)
        if scale is None:
            raise Unreadable(f"{path}: no leakage unit")
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, flags=re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = re.split(r"\n\s*pin\s*\(", text[match.end():end], maxsplit=1)[0]
            values = []
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                value = re.search(r"value\s*:\s*([-+0-9.eE]+)", group)
                if value and "when" not in group and "VSS" not in group:
                    values.append(float(value.group(1)))
            if values:
                leakage[match.group(1)] = values[0] * scale
            else:
                single = re.search(r"cell_leakage_power\s*:\s*([-+0-9.eE]+)", body)
                if single:
                    leakage[match.group(1)] = float(single.group(1)) * scale
    if not leakage:
        raise Unreadable("no cell leakage in the Liberty files")
    return leakage


def kind(master):
    if MACRO.match(master):
        return "macro"
    if CLOCK_GATE.match(master):
        return "gate"
    if REGISTER.match(master):
        return "register"
    return "logic"


def register_group(source, gated, name):
    if source.startswith("bank_clk"):
        return "capture_data" if DATA_REGISTER.search(name) else "capture_other"
    return "gated_logic" if gated else "free_logic"


def tree_group(source, gated):
    if source.startswith("bank_clk"):
        return "bank_tree"
    return "gated_tree" if gated else "core_tree"


def majority(votes):
    return min(votes, key=lambda group: (-votes[group], GROUP_ORDER[group]))


def classify(masters, pins):
    """{cell: group}, {cell: kind}, [data registers, all registers] driven by each bank tree leaf,
    and the count of logic cells grouped by each rule."""
    kinds = {name: kind(master) for name, master in masters.items()}
    loads = collections.defaultdict(list)
    drivers = {}
    for name, connections in pins.items():
        for pin, direction, net in connections:
            if net == "-":
                continue
            if direction == "output":
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # clock trees, from each clock port
    clock_of = {}
    tree_of = {}
    parents = {}
    for port in CLOCK_PORTS:
        if port not in loads:
            raise Unreadable(f"clock port {port} drives no cell")
        stack = [(port, False, None)]
        while stack:
            net, gated, parent = stack.pop()
            for name, pin in loads[net]:
                cell_kind = kinds[name]
                if cell_kind in ("register", "macro"):
                    if pin in CLOCK_PINS:
                        if clock_of.get(name, (port, gated)) != (port, gated):
                            raise Unreadable(f"{name} is reached by two clocks")
                        clock_of[name] = (port, gated)
                        parents[name] = parent
                    continue
                if cell_kind == "gate" and pin != "CLK":
                    continue
                if name in tree_of:
                    if tree_of[name] != (port, gated):
                        raise Unreadable(f"clock cell {name} is reached by two clocks")
                    continue
                tree_of[name] = (port, gated)
                passes_gated = gated or cell_kind == "gate"
                for _, direction, output_net in pins[name]:
                    if direction == "output" and output_net != "-":
                        stack.append((output_net, passes_gated, name))

    groups = {}
    for name, (source, gated) in clock_of.items():
        groups[name] = register_group(source, gated, name) if kinds[name] != "macro" else "macro"
    for name, (source, gated) in tree_of.items():
        groups[name] = "core_tree" if kinds[name] == "gate" else tree_group(source, gated)
    for name, cell_kind in kinds.items():
        if cell_kind == "macro":
            groups[name] = "macro"
        elif cell_kind in ("register", "gate") and name not in groups:
            groups[name] = "other"

    # registers driven by each leaf of the bank trees, which a gate per entry would stop
    sinks = collections.defaultdict(lambda: [0, 0])
    for name, (source, _) in clock_of.items():
        if source.startswith("bank_clk") and parents[name] is not None:
            sinks[parents[name]][0] += groups[name] == "capture_data"
            sinks[parents[name]][1] += 1

    def sink_group(name, pin):
        cell_kind = kinds[name]
        if cell_kind in ("register", "macro") and pin not in CLOCK_PINS:
            if name not in clock_of:
                return "other"
            source, gated = clock_of[name]
            return register_group(source, gated, name)
        if cell_kind == "gate" and pin != "CLK":
            source, gated = tree_of.get(name, ("core_clk", False))
            return register_group(source, gated, name)
        return None

    logic = [name for name, cell_kind in kinds.items() if cell_kind == "logic" and name not in tree_of]

    # nearest sinks, in waves back from the registers
    outputs = {name: [net for _, direction, net in pins[name] if direction == "output" and net != "-"] for name in logic}
    inputs = {name: [net for _, direction, net in pins[name] if direction != "output" and net != "-"] for name in logic}
    logic_set = set(logic)
    wave = {}
    for name in logic:
        votes = collections.Counter()
        for net in outputs[name]:
            for load, pin in loads[net]:
                group = sink_group(load, pin)
                if group:
                    votes[group] += 1
        if votes:
            wave[name] = majority(votes)
    rules = collections.Counter()
    while wave:
        groups.update(wave)
        rules["the registers it feeds"] += len(wave)
        candidates = {drivers[net] for name in wave for net in inputs[name] if net in drivers}
        next_wave = {}
        for name in candidates:
            if name not in logic_set or name in groups:
                continue
            votes = collections.Counter(wave[load] for net in outputs[name] for load, _ in loads[net] if load in wave)
            if votes:
                next_wave[name] = majority(votes)
        wave = next_wave

    # nearest drivers for what feeds no register
    readers = collections.defaultdict(list)
    for name in logic:
        for net in inputs[name]:
            readers[net].append(name)
    wave = {}
    for name in logic:
        if name in groups:
            continue
        votes = collections.Counter(groups[drivers[net]] for net in inputs[name]
                                    if net in drivers and drivers[net] not in tree_of
                                    and kinds[drivers[net]] in ("register", "logic") and drivers[net] in groups)
        if votes:
            wave[name] = majority(votes)
    while wave:
        groups.update(wave)
        rules["the registers that drive it"] += len(wave)
        candidates = {reader for name in wave for net in outputs[name] for reader in readers[net]}
        next_wave = {}
        for name in candidates:
            if name in groups:
                continue
            votes = collections.Counter(wave[drivers[net]] for net in inputs[name] if drivers.get(net) in wave)
            if votes:
                next_wave[name] = majority(votes)
        wave = next_wave

    for name in logic:
        if name not in groups:
            groups[name] = "other"
            rules["neither"] += 1
    return groups, kinds, sinks, rules


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def sum_powers(values):
    return [sum(column) for column in zip(*values)] if values else [0.0, 0.0, 0.0]


def table(header, rows, widths):
    lines = ["  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                       for index, (text, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                               for index, (text, width) in enumerate(zip(row, widths))))
    return lines


def breakdown(power, groups, kinds, masters, sinks, defaults):
    """Figures of one run at one corner."""
    result = {"groups": {}, "vt": {}, "vt_groups": {}, "bank_tree_to_data": [0.0, 0.0, 0.0], "zero_leakage": [0, 0.0]}
    for key, _ in GROUPS:
        for part in PARTS:
            result["groups"][f"{key}/{part}"] = {"cells": 0, "power": [0.0, 0.0, 0.0]}
    macros = {"cells": 0, "power": [0.0, 0.0, 0.0]}
    for name, values in power.items():
        group = groups[name]
        if group == "macro":
            macros["cells"] += 1
            macros["power"] = [a + b for a, b in zip(macros["power"], values)]
            continue
        part = {"register": "registers", "gate": "gates"}.get(kinds[name], "logic")
        entry = result["groups"][f"{group}/{part}"]
        entry["cells"] += 1
        entry["power"] = [a + b for a, b in zip(entry["power"], values)]
        if name in sinks:
            data, total = sinks[name]
            result["bank_tree_to_data"] = [a + b * data / total for a, b in zip(result["bank_tree_to_data"], values)]
        match = THRESHOLD.match(masters[name])
        if match:
            level = "partitions" if PARTITION.match(name) else "top"
            by_group = result["vt_groups"].setdefault(group, {vt: 0.0 for vt in VTS})
            by_group[match.group(2)] += values[2]
            vt = result["vt"].setdefault(f"{level}/{match.group(2)}", {"cells": 0, "leakage": 0.0, "stepped": 0.0})
            vt["cells"] += 1
            vt["leakage"] += values[2]
            # leakage after one step up in threshold (SLVT to LVT, LVT to RVT), scaled by the kit's ratio
            stepped = {"SL": "L", "L": "R", "R": "R"}[match.group(2)]
            original = defaults.get(masters[name])
            replacement = defaults.get(match.group(1) + stepped)
            if original and replacement:
                vt["stepped"] += values[2] * replacement / original
            else:
                vt["stepped"] += values[2]
        if values[2] == 0.0 and masters[name] in defaults:
            result["zero_leakage"][0] += 1
            result["zero_leakage"][1] += defaults[masters[name]]
    result["macro"] = macros
    # free core_clk registers by name and by unit
    families = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, values in power.items():
        if groups[name] == "free_logic" and kinds[name] == "register":
            family = FAMILY_INDEX.sub("", FAMILY_SUFFIX.sub("", PARTITION.sub("u_bank*/", name)))
            prefix, _, local = family.rpartition("/")
            unit = prefix + "/" * bool(prefix) + (local.split(".")[0] if "." in local else "(own registers)")
            for entry in (families[family], units[unit]):
                entry[0] += 1
                entry[1] += values[0] + values[1]
                entry[2] += sum(values)
    result["free_registers"] = sorted(([name, *entry] for name, entry in families.items()), key=lambda row: -row[3])
    result["free_units"] = sorted(([name, *entry] for name, entry in units.items()), key=lambda row: -row[3])
    return result


def group_rows(result):
    rows = []
    total = sum(sum(entry["power"]) for entry in result["groups"].values())
    for key, label in GROUPS:
        parts = [(part, result["groups"][f"{key}/{part}"]) for part in PARTS]
        parts = [(part, entry) for part, entry in parts if entry["cells"]]
        if not parts:
            rows.append((label, "", "0", "", "", "", "0.000", "0.0%"))
        for index, (part, entry) in enumerate(parts):
            internal, switching, leakage = entry["power"]
            rows.append((label if index == 0 else "", part, f"{entry['cells']:,}",
                         milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                         milliwatts(internal + switching + leakage),
                         f"{100 * (internal + switching + leakage) / total:.1f}%"))
    cells = sum(entry["cells"] for entry in result["groups"].values())
    internal, switching, leakage = sum_powers([entry["power"] for entry in result["groups"].values()])
    rows.append(("standard cells", "", f"{cells:,}", milliwatts(internal), milliwatts(switching),
                 milliwatts(leakage), milliwatts(total), "100.0%"))
    internal, switching, leakage = result["macro"]["power"]
    rows.append(("SRAMs, apart (estimate)", "", f"{result['macro']['cells']}", milliwatts(internal),
                 milliwatts(switching), milliwatts(leakage), milliwatts(internal + switching + leakage), ""))
    return rows


def vt_rows(result):
    rows = []
    for level in ("partitions", "top", "total"):
        for vt in VTS:
            if level == "total":
                entries = [result["vt"].get(f"{name}/{vt}", {"cells": 0, "leakage": 0.0, "stepped": 0.0})
                           for name in ("partitions", "top")]
            else:
                entries = [result["vt"].get(f"{level}/{vt}", {"cells": 0, "leakage": 0.0, "stepped": 0.0})]
            cells = sum(entry["cells"] for entry in entries)
            leakage = sum(entry["leakage"] for entry in entries)
            stepped = sum(entry["stepped"] for entry in entries)
            rows.append((level if vt == "SL" else "", VT_NAMES[vt], f"{cells:,}", milliwatts(leakage),
                         milliwatts(stepped) if vt != "R" else ""))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of RUN_CORNER.rpt, RUN_CORNER.json and connections.tsv")
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                        help="a corner and its cell Liberty files, given once a corner")
    parser.add_argument("--output", required=True, help="the table, with a .json of its figures beside it")
    parser.add_argument("--before", help="an earlier .json, compared group by group")
    parser.add_argument("--source", default="", help="what the netlists, parasitics and activity come from")
    parser.add_argument("--status", type=int, default=0, help="the worst exit status of the timer's runs")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    if args.status != 0:
        print(f"power breakdown: FAIL: a timer run ended with status {args.status} (see {work})")
        return 1

    failures = []
    figures = {}
    lines = [f"Power breakdown, commit {commit()}", ""]
    if args.source:
        lines += [f"basis: {args.source}", ""]
    try:
        masters, pins = read_connections(work / "connections.tsv")
        groups, kinds, sinks, rules = classify(masters, pins)
        libraries = {corner.lower(): files.split() for corner, files in args.liberty}
        for corner in CORNERS:
            if corner not in libraries:
                raise Unreadable(f"no Liberty files for {corner.upper()}")
        defaults = {corner: read_liberty_leakage(libraries[corner]) for corner in CORNERS}
        for run in RUNS:
            for corner in CORNERS:
                totals, annotated = read_report(work / f"{run}_{corner}.rpt")
                power = read_cell_power(work / f"{run}_{corner}.json")
                if set(power) != set(masters):
                    missing = len(set(masters) - set(power))
                    extra = len(set(power) - set(masters))
                    raise Unreadable(f"{run} at {corner.upper()}: the cell power lacks {missing} cells of the "
                                     f"netlist and has {extra} others")
                if annotated < ANNOTATION_LIMIT_PCT:
                    failures.append(f"{run} at {corner.upper()}: activity on {annotated:.1f}% of pins, "
                                    f"at least {ANNOTATION_LIMIT_PCT:.0f}% needed")
                result = breakdown(power, groups, kinds, masters, sinks, defaults[corner])
                result["report"] = totals
                figures[f"{run}_{corner}"] = result
    except Unreadable as error:
        print(f"power breakdown: FAIL: {error}")
        return 1

    lines.append("logic cells grouped by " + ", ".join(f"{rule}: {count:,}" for rule, count in rules.items()))
    lines.append("")

    header = ("group", "part", "cells", "internal", "switching", "leakage", "total mW", "share")
    widths = (40, 9, 7, 9, 9, 9, 9, 6)
    for run in RUNS:
        for corner in CORNERS:
            result = figures[f"{run}_{corner}"]
            sums = sum_powers([entry["power"] for entry in result["groups"].values()])
            sums.append(sum(sums))
            lines.append(f"{run} at {corner.upper()}")
            lines.append("")
            lines += table(header, group_rows(result), widths)
            lines.append("")
            for name, value, reference in zip(("internal", "switching", "leakage", "total"), sums, result["report"]):
                error = 100.0 * abs(value - reference) / reference if reference else 0.0
                if error > SUM_TOLERANCE_PCT:
                    failures.append(f"{run} at {corner.upper()}: groups sum to {milliwatts(value)} mW {name}, "
                                    f"report_power gives {milliwatts(reference)} mW ({error:.2f}%)")
            lines.append(f"report_power, standard cells: {milliwatts(result['report'][3])} mW; groups sum to "
                         f"{milliwatts(sums[3])} mW")
            tree = result["bank_tree_to_data"]
            lines.append(f"bank tree leaves, share of the data registers they drive: {milliwatts(sum(tree))} mW "
                         f"(internal {milliwatts(tree[0])}, switching {milliwatts(tree[1])}, "
                         f"leakage {milliwatts(tree[2])})")
            count, default = result["zero_leakage"]
            lines.append(f"cells reported with zero leakage: {count:,}, "
                         f"{milliwatts(default)} mW at their Liberty default")
            lines.append("")
            for title, key in (("free core_clk registers, largest", "free_registers"),
                               ("free core_clk registers by unit", "free_units")):
                rows = [(name, f"{count:,}", milliwatts(dynamic), milliwatts(total))
                        for name, count, dynamic, total in result[key][:FAMILIES_SHOWN]]
                lines += table((title, "cells", "dynamic", "total mW"), rows, (40, 7, 9, 9))
                lines.append("")
            lines += table(("level", "Vt", "cells", "leakage mW", "one Vt up mW"), vt_rows(result), (12, 5, 7, 10, 12))
            lines.append("")
            rows = [(label, *(milliwatts(result["vt_groups"][key][vt]) for vt in VTS))
                    for key, label in GROUPS if key in result["vt_groups"]]
            lines += table(("leakage by group, mW", "SLVT", "LVT", "RVT"), rows, (40, 9, 9, 9))
            lines.append("")

    lines.append("Leakage of common cells at SS (Liberty default, nW) and against RVT")
    lines.append("")
    ratio_rows = []
    ratios = collections.defaultdict(list)
    for base in RATIO_CELLS:
        values = {vt: defaults["ss"].get(f"{base}_ASAP7_75t_{vt}") for vt in VTS}
        if not all(values.values()):
            continue
        for vt in VTS:
            ratios[vt].append(values[vt] / values["R"])
        ratio_rows.append((base, *(f"{1e9 * values[vt]:.2f}" for vt in VTS),
                           f"{values['SL'] / values['R']:.1f} : {values['L'] / values['R']:.1f} : 1"))
    if not ratio_rows:
        print("power breakdown: FAIL: none of the common cells is in the SS Liberty files")
        return 1
    lines += table(("cell", "SLVT", "LVT", "RVT", "SLVT : LVT : RVT"), ratio_rows, (8, 8, 8, 8, 18))
    mean = {vt: sum(values) / len(values) for vt, values in ratios.items()}
    lines.append(f"mean ratio {mean['SL']:.1f} : {mean['L']:.1f} : 1")
    lines.append("")

    def ratio(source, corner):
        return 100.0 * source[f"dark_{corner}"]["report"][3] / source[f"workload_{corner}"]["report"][3]

    for corner in CORNERS:
        dark = figures[f"dark_{corner}"]["report"][3]
        load = figures[f"workload_{corner}"]["report"][3]
        lines.append(f"idle against full load at {corner.upper()}: {milliwatts(dark)} / {milliwatts(load)} mW "
                     f"= {ratio(figures, corner):.2f}%")
    lines.append("")

    if args.before:
        try:
            before = json.loads(read_text(args.before))
        except (Unreadable, json.JSONDecodeError) as error:
            print(f"power breakdown: FAIL: {error}")
            return 1
        for key in sorted(figures):
            if key not in before:
                continue
            rows = []
            for group, label in GROUPS:
                old = sum(sum(entry["power"]) for name, entry in before[key]["groups"].items()
                          if name.startswith(f"{group}/"))
                new = sum(sum(entry["power"]) for name, entry in figures[key]["groups"].items()
                          if name.startswith(f"{group}/"))
                rows.append((label, milliwatts(old), milliwatts(new), f"{1e3 * (new - old):+.3f}"))
            old = before[key]["report"][3]
            new = figures[key]["report"][3]
            rows.append(("standard cells", milliwatts(old), milliwatts(new), f"{1e3 * (new - old):+.3f}"))
            run, corner = key.split("_")
            lines.append(f"{run} at {corner.upper()} against {args.before}")
            lines.append("")
            lines += table(("group", "before", "after", "change"), rows, (40, 9, 9, 9))
            lines.append("")
        for corner in CORNERS:
            if all(f"{run}_{corner}" in before for run in RUNS):
                lines.append(f"idle against full load at {corner.upper()}: {ratio(before, corner):.2f}% before, "
                             f"{ratio(figures, corner):.2f}% after")
        lines.append("")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    output.with_suffix(".json").write_text(json.dumps(figures, indent=1) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"power breakdown: FAIL: {failure}")
    print(f"power breakdown: {'FAIL' if failures else 'PASS'}, table in {output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
