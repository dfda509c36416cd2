#!/usr/bin/env python3
"""Runs of the patched top testbench: every run of the ECO's design description, and the
status run at further bank clock phases with the activity monitor bound into the top.

Writes runs.csv and status.txt to the output folder and exits 1 when a run fails, can't
start or times out. With --demo every run must instead fail on a STATUS activity check."""

import argparse
import concurrent.futures
import csv
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

TIMEOUT_S = 300
READ_LINE = re.compile(r"^STATUS_READ (\S+) lit (\S) active (\S+) expected lit (\S) active (\S+)")
LATENCY_LINE = re.compile(r"^STATUS_LATENCY (\S+) (\d+) changes from (\S+) to (\S+) cycles")
SET_LINE = re.compile(r"^STATUS_SET (\d+) phases (.*) ps")
CHECKED_LINE = re.compile(r"^(\d+) STATUS reads checked for lit and active")
ACTIVITY_ERROR = re.compile(r"STATUS [0-9a-f]{8}: lit .* expected lit")
FIELDS = ("lit", "active0", "active1", "active2", "active3")


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_=.-]+", ",", plusargs.replace("+", " ").strip())


# the command's leading NAME=VALUE words go to its environment
def command_line(simulate):
    environment = dict(os.environ)
    words = shlex.split(simulate)
    while words and re.fullmatch(r"\w+=.*", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    return words, environment


def run(simulate, out, files, plusargs):
    log = out / f"{run_name(plusargs)}.log"
    words, environment = command_line(simulate)
    command = words + [str(log), str(files)] + shlex.split(plusargs)
    start = time.monotonic()
    try:
        status = subprocess.run(command, env=environment, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return plusargs, log, "timed out", time.monotonic() - start
    except OSError as error:
        return plusargs, log, f"can't start: {error}", time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    # the monitors bound into the top print their figures after the verdict
    lines = [line for line in lines if not line.startswith(("STATUS_LATENCY", "RESET_MONITOR"))]
    if status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines:
        verdict = "pass"
    else:
        verdict = "fail"
    return plusargs, log, verdict, time.monotonic() - start


def read_fields(line):
    match = READ_LINE.match(line)
    if not match:
        return None
    seen = match.group(2) + match.group(3)[::-1]
    expected = match.group(4) + match.group(5)[::-1]
    return seen, expected


def summarize(results, out):
    """Latency ranges of each status run, and every read by field and expected value."""
    lines = ["Activity latency, core cycles from the bank edge that takes the word", ""]
    coverage = {field: {"0": 0, "1": 0, "-0": 0, "-1": 0} for field in FIELDS}
    for plusargs, log, verdict, _ in results:
        text = log.read_text(errors="replace").splitlines() if log.exists() else []
        sets = [match.group(2) for match in map(SET_LINE.match, text) if match]
        latencies = [match.groups() for match in map(LATENCY_LINE.match, text) if match]
        if latencies:
            lines.append(f"{plusargs}: {verdict}, phase sets (ps) {'; '.join(sets)}")
            for kind, count, lowest, highest in latencies:
                lines.append(f"  {kind:12s} {int(count):4d} changes  {float(lowest):8.4f} to {float(highest):8.4f}")
        for line in text:
            fields = read_fields(line)
            if fields is None:
                continue
            for index, field in enumerate(FIELDS):
                seen, expected = fields[0][index], fields[1][index]
                coverage[field][seen if expected != "-" else "-" + seen] += 1
    lines += ["", "STATUS reads of the status runs by field",
              f"{'field':8s} {'fixed 0':>8s} {'fixed 1':>8s} {'range, 0':>9s} {'range, 1':>9s}"]
    for field in FIELDS:
        counts = coverage[field]
        lines.append(f"{field:8s} {counts['0']:8d} {counts['1']:8d} {counts['-0']:9d} {counts['-1']:9d}")
    (out / "status.txt").write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--files", type=pathlib.Path, required=True, help="file list of the design's runs")
    parser.add_argument("--monitor-files", type=pathlib.Path, required=True,
                        help="file list of the status runs, with the activity monitor")
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--simulate", required=True, help="command that takes a log, a file list and plusargs")
    parser.add_argument("--status-phases", action="append", default=[],
                        help="four bank clock phases in ps, separated by commas, for one more status run")
    parser.add_argument("--only-status", action="store_true", help="the status runs alone")
    parser.add_argument("--demo", action="store_true", help="every run must fail on an activity check")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    period = design["clocks"][0]["period_ns"]
    runs = []
    if not args.only_status:
        runs += [(f"{plusargs} +period_ns={period}", args.files) for plusargs in design["bench"]["plusargs"]]
    for phases in args.status_phases:
        words = phases.split(",")
        if len(words) != 4:
            parser.error(f"--status-phases needs four phases, not '{phases}'")
        plusargs = "+test=status +drift_ps=0 " + " ".join(f"+phase{bank}={phase}" for bank, phase in enumerate(words))
        runs.append((f"{plusargs} +period_ns={period}", args.monitor_files))
    if not runs:
        parser.error("no runs")

    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(args.simulate, args.out, item[1], item[0]), runs))

    failed = 0
    with open(args.out / "runs.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "verdict", "seconds", "status_reads", "activity_errors"])
        for plusargs, log, verdict, seconds in results:
            text = log.read_text(errors="replace").splitlines() if log.exists() else []
            checked = next((match.group(1) for match in map(CHECKED_LINE.match, text) if match), "")
            errors = sum(1 for line in text if ACTIVITY_ERROR.search(line))
            writer.writerow([plusargs, verdict, f"{seconds:.1f}", checked, errors])
            print(f"{verdict:10s} {seconds:6.1f} s  {checked:>4s} STATUS reads  {plusargs}")
            if args.demo:
                failed += verdict == "pass" or errors == 0
            else:
                failed += verdict != "pass"
    for line in summarize(results, args.out):
        print(line)

    if args.demo:
        if failed:
            print(f"eco bench demo: {failed} of {len(results)} runs did not fail on an activity check")
            return 1
        print(f"eco bench demo: all {len(results)} runs fail on an activity check, as they must")
        return 0
    print(f"eco bench: {len(results) - failed} of {len(results)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
