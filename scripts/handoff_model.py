#!/usr/bin/env python3
"""Check a level's timing model against the flat timing of its extracted layout, port by port.

    handoff_model.py wrapper --netlist V --top NAME -o OUT     one-cell wrapper with the layout's ports
    handoff_model.py compare --layout T --model T --constraints SDC --tolerance PS --title TEXT --report OUT
    handoff_model.py shift-arc --pin P --related CLOCK --delta PS LIB -o OUT
"""

import argparse
import math
import re
import sys

from handoff_sdc import Unparsed, commands

DIRECTIONS = {"input", "output"}
CHECKS = ("setup", "hold")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(str(error))


def module_ports(text, top):
    """(direction, range, name) of each port of module top in a flat netlist."""
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CannotRun(f"the netlist has no module {top}")
    listed = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;",
                                            match.group(2), re.M):
        declared[name] = (direction, width)
    missing = [name for name in listed if name not in declared]
    if missing or not listed:
        raise CannotRun(f"ports of {top} without a declaration: {missing[:5]}")
    return [(declared[name][0], declared[name][1], name) for name in listed]


def wrapper(args):
    ports = module_ports(read_text(args.netlist), args.top)
    lines = [f"module {args.top}_model ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.top} u_block ({connections});")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def read_slacks(path):
    """{port: (direction, setup, hold)}, a slack being None where no path is timed."""
    table = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in DIRECTIONS:
            raise CannotRun(f"{path} line {number}: unparsed: {line.strip()[:100]}")
        slacks = []
        for field in fields[2:]:
            if field == "INF":
                slacks.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                raise CannotRun(f"{path} line {number}: unparsed slack {field}")
            if not math.isfinite(value) or abs(value) > 1e9:
                raise CannotRun(f"{path} line {number}: slack {field} is no timing result")
            slacks.append(value)
        if fields[0] in table:
            raise CannotRun(f"{path} line {number}: port {fields[0]} is listed twice")
        table[fields[0]] = (fields[1], *slacks)
    if not table:
        raise CannotRun(f"{path} lists no port")
    return table


def exempt_ports(path):
    """Ports whose slack the model can't carry, from the port constraints.

    A clock port's slack is that of the block's own paths, which a model leaves out. A port that starts a
    set_max_delay -ignore_clock_latency is bounded without the block's clock latency, which a Liberty check
    holds in its value, so its setup is not compared.
    """
    try:
        found = commands(read_text(path))
    except Unparsed as error:
        raise CannotRun(f"{path}: {error}")
    clocks = set()
    unbounded = set()
    for _, command in found:
        if command.startswith("create_clock"):
            clocks.update(re.findall(r"\[get_ports\s+\{([^{}]*)\}\]", command))
        elif command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            start = re.search(r"-from\s+(\[list\s+(?:\[get_ports\s+\{[^{}]*\}\]\s*)+\]|\[get_ports\s+\{[^{}]*\}\])",
                              command)
            if start:
                unbounded.update(re.findall(r"\[get_ports\s+\{([^{}]*)\}\]", start.group(1)))
    if not clocks:
        raise CannotRun(f"{path} creates no clock on a port")
    return clocks, unbounded


def compare(args):
    layout = read_slacks(args.layout)
    model = read_slacks(args.model)
    clocks, unbounded = exempt_ports(args.constraints)

    faults = []
    if set(layout) != set(model):
        only = sorted(set(layout) ^ set(model))
        faults.append(f"ports in one table only: {len(only)}, such as {' '.join(only[:5])}")

    rows = []
    skipped = []
    untimed = 0
    for port in sorted(set(layout) & set(model)):
        if layout[port][0] != model[port][0]:
            faults.append(f"{port}: {layout[port][0]} in the layout, {model[port][0]} in the model")
            continue
        for index, check in enumerate(CHECKS, 1):
            flat = layout[port][index]
            modelled = model[port][index]
            if flat is None and modelled is None:
                untimed += 1
            elif flat is None or modelled is None:
                faults.append(f"{port} {check}: timed in only one of layout ({flat}) and model ({modelled})")
            elif port in clocks:
                skipped.append((port, check, flat, modelled, "clock port"))
            elif check == "setup" and port in unbounded:
                skipped.append((port, check, flat, modelled, "set_max_delay -ignore_clock_latency"))
            else:
                rows.append((abs(flat - modelled), port, check, flat, modelled))
    if not rows:
        faults.append("no port has a timed path in both runs")
    rows.sort(key=lambda row: (-row[0], row[1], row[2]))

    inputs = sum(1 for entry in layout.values() if entry[0] == "input")
    largest = rows[0] if rows else None
    passed = not faults and largest is not None and largest[0] <= args.tolerance
    lines = [
        f"model check: {args.title}",
        f"layout: {args.layout_name}, slacks in {args.layout}",
        f"model: {args.model_name}, slacks in {args.model}",
        f"ports: {len(layout)} ({inputs} inputs, {len(layout) - inputs} outputs); "
        f"slacks compared: {len(rows)}; untimed in both runs: {untimed}",
        "",
    ]
    if skipped:
        lines.append("not compared: clock ports, whose slack is that of the block's own paths, and setup bounded by")
        lines.append("set_max_delay -ignore_clock_latency, which a model's check holds with the clock latency")
        for port, check, flat, modelled, reason in skipped:
            lines.append(f"  {port} {check}: layout {flat:.2f} ps, model {modelled:.2f} ps ({reason})")
        lines.append("")
    lines.append("largest differences (ps)")
    lines.append(f"  {'port':<24} {'check':<6} {'layout':>10} {'model':>10} {'difference':>10}")
    for difference, port, check, flat, modelled in rows[:args.rows]:
        lines.append(f"  {port:<24} {check:<6} {flat:>10.2f} {modelled:>10.2f} {difference:>10.2f}")
    lines.append("")
    for fault in faults:
        lines.append(f"fault: {fault}")
    if largest:
        lines.append(f"largest difference: {largest[0]:.2f} ps ({largest[1]} {largest[2]}), "
                     f"tolerance {args.tolerance:g} ps: {'PASS' if passed else 'FAIL'}")
    else:
        lines.append("largest difference: none: FAIL")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if passed else 1


def closing_brace(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CannotRun("unbalanced braces in the model")


def shift_arc(args):
    """Add delta to every delay of the late (no sdf_cond) timing group of one output pin."""
    text = read_text(args.lib)
    pin = re.search(rf'\bpin\("{re.escape(args.pin)}"\)\s*\{{', text)
    if not pin:
        raise CannotRun(f"the model has no pin {args.pin}")
    pin_end = closing_brace(text, pin.end() - 1)
    for group in re.finditer(r"\btiming\(\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + group.start()
        end = closing_brace(text, pin.start() + group.end() - 1)
        body = text[start:end]
        if f'related_pin : "{args.related}";' not in body or "sdf_cond" in body:
            continue
        if not re.search(r"timing_type : (rising_edge|falling_edge|combinational)", body):
            continue

        def shift_values(match):
            numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                             lambda number: f"{float(number.group(0)) + args.delta:g}", match.group(2))
            return match.group(1) + numbers + match.group(3)

        shifted, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^)]*)(\))", shift_values, body)
        if count == 0:
            raise CannotRun(f"pin {args.pin}: the arc from {args.related} has no delay table")
        with open(args.output, "w") as handle:
            handle.write(text[:start] + shifted + text[end:])
        print(f"{args.output}: {count} delay tables of {args.pin} from {args.related} moved by {args.delta:g} ps")
        return 0
    raise CannotRun(f"pin {args.pin} has no delay arc from {args.related}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    actions = parser.add_subparsers(dest="action", required=True)
    made = actions.add_parser("wrapper")
    made.add_argument("--netlist", required=True)
    made.add_argument("--top", required=True)
    made.add_argument("-o", "--output", required=True)
    checked = actions.add_parser("compare")
    checked.add_argument("--layout", required=True)
    checked.add_argument("--model", required=True)
    checked.add_argument("--constraints", required=True, help="the port constraints that both runs read")
    checked.add_argument("--tolerance", type=float, required=True, help="ps")
    checked.add_argument("--title", required=True)
    checked.add_argument("--layout-name", required=True, help="what the layout's slacks were timed on")
    checked.add_argument("--model-name", required=True, help="the model file")
    checked.add_argument("--report", required=True)
    checked.add_argument("--rows", type=int, default=10)
    doctored = actions.add_parser("shift-arc")
    doctored.add_argument("--pin", required=True)
    doctored.add_argument("--related", required=True)
    doctored.add_argument("--delta", type=float, required=True, help="ps")
    doctored.add_argument("lib")
    doctored.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        status = {"wrapper": wrapper, "compare": compare, "shift-arc": shift_arc}[args.action](args)
    except CannotRun as error:
        print(f"handoff_model: cannot run: {error}", file=sys.stderr)
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
