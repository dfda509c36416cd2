#!/usr/bin/env python3
"""Worst setup and hold endpoint of each endpoint class, from the reports of flow/path_classes.tcl.

Exits 1 when a report is missing or can't be read, when a class has no timed endpoint, or when a
class's endpoint list and its worst path disagree."""

import argparse
import pathlib
import re
import sys

CLASSES = ("functional", "scan", "outputs")
CHECKS = (("setup", "SS"), ("hold", "FF"))
END_ROW = re.compile(r"^(\S+)(?:\s+\([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$")
CLASS_NAMES = {
    "functional": "functional data pins",
    "scan": "scan data pins",
    "outputs": "output ports",
}


class ReportError(Exception):
    pass


def read_ends(path):
    """Worst slack of every endpoint in a report_checks -format end listing."""
    if not path.exists():
        raise ReportError(f"{path} does not exist")
    slacks = {}
    for line in path.read_text().splitlines():
        match = END_ROW.match(line.strip())
        if match:
            pin = match.group(1)
            slack = float(match.group(4))
            slacks[pin] = min(slack, slacks.get(pin, slack))
        elif re.search(r"\((MET|VIOLATED)\)", line):
            raise ReportError(f"{path}: can't read the line '{line.strip()}'")
    return slacks


def read_worst_path(path):
    """Startpoint, endpoint and slack of the first path of a full report_checks report."""
    if not path.exists():
        raise ReportError(f"{path} does not exist")
    text = path.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        raise ReportError(f"{path}: no path with a startpoint, endpoint and slack")
    return start.group(1), end.group(1), float(slack.group(1))


def judge_class(directory, name, check):
    slacks = read_ends(directory / f"{name}_{check}_ends.rpt")
    if not slacks:
        raise ReportError(f"{name} pins have no timed {check} endpoint")
    pin = min(slacks, key=slacks.get)
    start, end, slack = read_worst_path(directory / f"{name}_{check}_path.rpt")
    if abs(slack - slacks[pin]) > 0.011 or not (pin == end or pin.startswith(end + "/")):
        raise ReportError(f"{name} {check}: the worst path ({end}, {slack:.2f} ps) is not the worst endpoint "
                          f"of the listing ({pin}, {slacks[pin]:.2f} ps)")
    return {"endpoints": len(slacks), "pin": pin, "start": start, "slack": slack}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", type=pathlib.Path, required=True, help="folder of flow/path_classes.tcl")
    parser.add_argument("--source", required=True, help="what was timed, for the report's heading")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    for check, corner in CHECKS:
        for name in CLASSES:
            try:
                result = judge_class(args.reports, name, check)
            except ReportError as error:
                failures.append(str(error))
                continue
            rows.append((check, corner, CLASS_NAMES[name], result))

    lines = [
        f"worst endpoint of each class, {args.level}, functional mode",
        f"timed on {args.source}",
        "",
        f"{'check':6} {'corner':6} {'class':21} {'endpoints':>9} {'slack (ps)':>10}  endpoint <- startpoint",
    ]
    for check, corner, label, result in rows:
        lines.append(f"{check:6} {corner:6} {label:21} {result['endpoints']:9d} {result['slack']:10.2f}  "
                     f"{result['pin']} <- {result['start']}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
