#!/usr/bin/env python3
"""Check a hand-off SDC as plain constraints, and derive the copies that the hand-off's own sessions read.

    handoff_sdc.py lint FILE                 plain SDC: known commands, no variables, no files of this machine
    handoff_sdc.py model FILE -o OUT         without set_driving_cell, for writing timing models
    handoff_sdc.py ports FILE -o OUT         port constraints alone, for a block's model in a wrapper
    handoff_sdc.py readback FILE --original SLACKS --written SLACKS --tolerance PS -o REPORT
                                             lint, and the slacks of the written file against the original's
"""

import argparse
import math
import re
import sys

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets",
    "get_pins", "get_ports", "group_path", "list", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode",
    "set_wire_load_model",
}

# a name in braces may hold brackets, dots and dollar signs of the netlist
BRACED = re.compile(r"\{[^{}]*\}")
MACHINE_PATH = re.compile(r"(?:^|[\s\[{\"'=])(?:~|/(?:opt|work|home|root|tmp|var|usr|etc|mnt|proj|tools)\b)")
SLACKS = ("setup_worst", "hold_worst", "setup_total", "hold_total")


class Unparsed(Exception):
    pass


def commands(text):
    """(line number, command) for each command; comments and blank lines are left out."""
    found = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        found.append((start, pending + line))
        pending = ""
    if pending:
        raise Unparsed(f"line {start}: the file ends inside a continued command")
    return found


def lint(text):
    """Faults of a constraints file that another tool must read alone."""
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        if MACHINE_PATH.search(line):
            faults.append(f"line {number}: names a path of this machine: {line.strip()[:120]}")
    for number, command in commands(text):
        bare = command
        while BRACED.search(bare):
            bare = BRACED.sub("NAME", bare)
        if "{" in bare or "}" in bare:
            faults.append(f"line {number}: unbalanced braces")
            continue
        words = bare.split()
        if words[0] not in SDC_COMMANDS:
            faults.append(f"line {number}: '{words[0]}' is not an SDC command")
        for nested in re.findall(r"\[\s*(\S+)", bare):
            if nested not in SDC_COMMANDS:
                faults.append(f"line {number}: '[{nested}' is not an SDC command")
        if "$" in bare:
            faults.append(f"line {number}: reads a Tcl variable: {command.strip()[:120]}")
        if re.search(r"\benv\b|::", bare):
            faults.append(f"line {number}: reads the environment or a namespace: {command.strip()[:120]}")
    return faults


def model_constraints(text):
    return "".join(command + "\n" for _, command in commands(text) if not command.startswith("set_driving_cell"))


def port_constraints(text):
    """The constraints that a one-cell wrapper can take: commands on ports, clocks and library cells.

    Port delays keep their value and lose their reference pin, so that they count from the clock port in the
    layout as in the model, which has no inner pins.
    """
    kept = []
    for _, command in commands(text):
        if command.startswith("current_design"):
            continue
        command = re.sub(r"-reference_pin\s+\[get_pins\s+\{[^{}]*\}\]\s*", "", command)
        if re.search(r"\[get_(pins|cells|nets)\b", command):
            continue
        kept.append(command)
    return "".join(command + "\n" for command in kept)


def read_slacks(path):
    """{name: ps} of a slack file that the hand-off's timing session writes."""
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in SLACKS or fields[0] in values:
                raise Unparsed(f"{path} line {number}: {line.strip()[:100]}")
            try:
                value = float(fields[1])
            except ValueError:
                raise Unparsed(f"{path} line {number}: {line.strip()[:100]}")
            # an untimed design gives a slack of about 1e42
            if not math.isfinite(value) or abs(value) > 1e9:
                raise Unparsed(f"{path} line {number}: {fields[0]} {fields[1]} is no timing result")
            values[fields[0]] = value
    missing = [name for name in SLACKS if name not in values]
    if missing:
        raise Unparsed(f"{path}: no {', '.join(missing)}")
    return values


def readback(args, faults, count):
    """Report lines and status of the lint and of the read-back of the written file."""
    original = read_slacks(args.original)
    written = read_slacks(args.written)
    lines = [f"constraints: {args.sdc}",
             f"lint: {count} plain SDC commands, {len(faults)} faults"]
    lines += [f"  {fault}" for fault in faults]
    lines.append(f"original: {args.original}")
    lines.append(f"written: {args.written}")
    lines.append("read-back (ps)")
    lines.append(f"  {'quantity':<24} {'original':>12} {'written':>12} {'difference':>10}")
    largest = 0.0
    for name in SLACKS:
        difference = abs(original[name] - written[name])
        largest = max(largest, difference)
        lines.append(f"  {name:<24} {original[name]:>12.4f} {written[name]:>12.4f} {difference:>10.4f}")
    passed = not faults and largest <= args.tolerance
    lines.append(f"largest difference: {largest:.4f} ps, tolerance {args.tolerance:g} ps; "
                 f"lint {'clean' if not faults else 'failed'}: {'PASS' if passed else 'FAIL'}")
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["lint", "model", "ports", "readback"])
    parser.add_argument("sdc")
    parser.add_argument("-o", "--output")
    parser.add_argument("--original", help="slacks of the session that read the level's own constraints")
    parser.add_argument("--written", help="slacks of the session that read the written file alone")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"handoff_sdc: cannot run: {error}")
    try:
        if args.action in ("lint", "readback"):
            faults = lint(text)
            count = len(commands(text))
        elif args.action == "model":
            derived = model_constraints(text)
        else:
            derived = port_constraints(text)
    except Unparsed as error:
        sys.exit(f"handoff_sdc: cannot run: {args.sdc}: {error}")

    if args.action == "readback":
        if not (args.original and args.written and args.output):
            sys.exit("handoff_sdc: readback needs --original, --written and -o")
        if count == 0:
            sys.exit(f"handoff_sdc: cannot run: {args.sdc} holds no command")
        try:
            lines, passed = readback(args, faults, count)
        except (Unparsed, OSError) as error:
            sys.exit(f"handoff_sdc: cannot run: {error}")
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(0 if passed else 1)

    if args.action == "lint":
        if count == 0:
            sys.exit(f"handoff_sdc: cannot run: {args.sdc} holds no command")
        for fault in faults:
            print(f"{args.sdc}: {fault}")
        print(f"plain SDC commands: {count}, faults: {len(faults)}: {'FAIL' if faults else 'PASS'}")
        sys.exit(1 if faults else 0)

    if not args.output:
        sys.exit("handoff_sdc: -o is needed")
    with open(args.output, "w") as handle:
        handle.write(derived)


if __name__ == "__main__":
    main()
