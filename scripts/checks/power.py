#!/usr/bin/env python3
"""Idle power against full load, at SS and TT, from the power reports of scripts/checks/power.tcl.

Standard-cell power is the report's total less its macro and pad groups, so the SRAMs,
whose typical-only model gives estimates, are reported apart. Idle is the dark run
(clocks running, every valid low, the root gates closed); full load is the workload.
Each run's activity must cover at least 95% of the pins, and its simulation log must
show the output stopped (dark) or running (workload) at the window's end.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from report import Report  # noqa: E402

IDLE_LIMIT_PCT = 15.0
ANNOTATION_LIMIT_PCT = 95.0
CORNERS = ("ss", "tt")
RUNS = ("dark", "workload")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+0-9.eE]+)"


class Unreadable(Exception):
    pass


def read_power(path):
    """({group: total watts}, annotated share in %) from one report."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    head, separator, table = text.partition("Group ")
    if not separator:
        raise Unreadable(f"{path}: no power table")

    sources = {}
    for line in head.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not words[1].isdigit():
            raise Unreadable(f"{path}: unreadable annotation line: {line}")
        sources[words[0]] = int(words[1])
    if "unannotated" not in sources:
        raise Unreadable(f"{path}: no annotation of the activity")
    total_pins = sum(sources.values())
    if total_pins == 0:
        raise Unreadable(f"{path}: no pins in the annotation")
    annotated = 100.0 * (total_pins - sources["unannotated"]) / total_pins

    power = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", table, flags=re.M)
        if not match:
            raise Unreadable(f"{path}: no {group} row")
        power[group] = float(match.group(4))
    return power, annotated


def window_state(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    match = re.search(r"^window of (\d+) cycles from \d+, eq_valid ([01xz])$", text, flags=re.M)
    if not match:
        raise Unreadable(f"{path}: the bench did not reach the end of its window")
    return int(match.group(1)), match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of RUN_CORNER.rpt and RUN/sim.log")
    parser.add_argument("--basis", required=True, choices=("routed", "placement"))
    parser.add_argument("--netlists", required=True, help="the netlists that were simulated and timed")
    parser.add_argument("--layouts", required=True, help="what the netlists and wires come from")
    parser.add_argument("--trees", required=True, choices=("built", "missing"), help="whether both clock trees exist")
    parser.add_argument("--status", type=int, default=0, help="the worst exit status of the runs")
    args = parser.parse_args()

    folder = pathlib.Path(args.reports)
    report = Report("power", "cpnc", [args.netlists, folder])
    if args.basis == "placement":
        trees = "both clock trees built" if args.trees == "built" else "before the clock trees are built"
        report.note(f"basis: {args.layouts}; {trees}; a level's extracted parasitics come from sign-off's "
                    "whole run of it")
    else:
        report.note(f"basis: {args.layouts}")
    report.note("the SRAMs have a typical-only model; their power is reported apart and is an estimate")
    if args.status != 0:
        return report.fail(f"a simulation or power run ended with status {args.status} (see {folder})")

    try:
        cycles, dark_valid = window_state(folder / "dark" / "sim.log")
        _, load_valid = window_state(folder / "workload" / "sim.log")
        figures = {}
        for run in RUNS:
            for corner in CORNERS:
                figures[run, corner] = read_power(folder / f"{run}_{corner}.rpt")
    except Unreadable as error:
        return report.fail(str(error))

    report.figure("eq_valid at the end of the dark window", dark_valid, "0", dark_valid == "0")
    report.figure("eq_valid at the end of the workload window", load_valid, "1", load_valid == "1")
    for (run, corner), (_, annotated) in sorted(figures.items()):
        report.figure(f"pins with simulated activity, {run} at {corner.upper()}", annotated,
                      f"at least {ANNOTATION_LIMIT_PCT:.0f}%", annotated >= ANNOTATION_LIMIT_PCT, "%")
    for corner in CORNERS:
        cells = {}
        for run in RUNS:
            power, _ = figures[run, corner]
            cells[run] = power["Total"] - power["Macro"] - power["Pad"]
            report.note(f"{run} at {corner.upper()} over {cycles} cycles: standard cells {1e3 * cells[run]:.2f} mW "
                        f"(clock {1e3 * power['Clock']:.2f} mW), SRAMs {1e3 * power['Macro']:.2f} mW")
        if cells["workload"] <= 0:
            return report.fail(f"no standard-cell power under the workload at {corner.upper()}")
        ratio = 100.0 * cells["dark"] / cells["workload"]
        report.figure(f"idle standard-cell power against full load at {corner.upper()}", ratio,
                      f"at most {IDLE_LIMIT_PCT:.0f}%", ratio <= IDLE_LIMIT_PCT, "%")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
