#!/usr/bin/env python3
"""Clock insertion and skew, the Gray pointer buses and flat timing, against the specification.

Reads the measurements that scripts/checks/clocks.tcl prints for each mode and corner
of the flat design. Insertion is the latest clock arrival at any flop's clock pin, from
the clock's port; skew is the spread of those arrivals over the clock's flops. A Gray
bus's delay runs from the launching flop's clock pin to the first synchronizer flop's D
pin; its spread is that of each bit's data arrival less its capture clock's arrival, so
that the launch and capture clock latencies count as the bus sees them.

The edges of core_gclk against core_clk at each partition's pins must lie within the
window that the partition's constraints give for the corner: their source latency on
core_gclk, plus and minus the uncertainty that they add to the crossings.
"""

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from report import Report  # noqa: E402

BANKS = 4
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
ROLES = {"ss": "slow", "ff": "fast"}
PAIR_READER = pathlib.Path(__file__).resolve().parent / "gclk_pair.tcl"

# the specification's limits, in ps
CORE_INSERTION = 600.0
CORE_SKEW = 100.0
BANK_INSERTION = 350.0
BANK_SKEW = 80.0
GRAY_DELAY = 600.0
GRAY_SPREAD = 200.0


class Unreadable(Exception):
    pass


def read_measures(path, required):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    measures = {}
    for line in lines:
        words = line.split()
        if len(words) >= 1 and words[0] == "measure":
            if len(words) != 3:
                raise Unreadable(f"{path}: unreadable line: {line}")
            try:
                measures[words[1]] = float(words[2])
            except ValueError as error:
                raise Unreadable(f"{path}: {words[1]} is not a number: {words[2]}") from error
    if measures.get("done") != 1.0:
        raise Unreadable(f"{path}: the run did not finish")
    missing = [name for name in required if name not in measures]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return measures


def read_pair(constraints, role):
    try:
        result = subprocess.run(["tclsh", str(PAIR_READER), str(constraints), role], capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{constraints}: the pair for {role} cannot be read: {error}") from error
    if result.returncode != 0:
        raise Unreadable(f"{constraints}: the pair for {role} cannot be read: {result.stderr.strip()}")
    pair = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "measure":
            try:
                pair[words[1]] = float(words[2])
            except ValueError as error:
                raise Unreadable(f"{constraints}: {words[1]} is not a number: {words[2]}") from error
    if "gclk_offset" not in pair or "gclk_spread" not in pair:
        raise Unreadable(f"{constraints}: no pair for {role}")
    return pair["gclk_offset"], pair["gclk_spread"]


def judge_gclk(report, measures, corner, offset, spread):
    """Both edges of every partition against the corner's window, one row each for the worst."""
    low, high = offset - spread, offset + spread
    label = corner.upper()
    for edge in ("early", "late"):
        values = {bank: measures[f"gclk{bank}_{edge}"] for bank in range(BANKS)}
        for bank, value in values.items():
            print(f"clocks cpnc: u_bank{bank} core_gclk {edge} edge at {label} = {value:+.1f} ps")
        worst = min(values, key=lambda bank: min(values[bank] - low, high - values[bank]))
        value = values[worst]
        report.figure(f"core_gclk {edge} edge against core_clk at the partition pins at {label}, worst u_bank{worst}",
                      value, f"{low:.1f} to {high:.1f} ps (offset {offset:.1f}, spread {spread:.1f} in the "
                      "partition's constraints)", low <= value <= high, " ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measures", required=True, help="folder of MODE_CORNER.log files")
    parser.add_argument("--basis", required=True, choices=("routed", "placement"),
                        help="routed parasitics, or estimates from the placement")
    parser.add_argument("--layouts", required=True, help="what the netlists and wires come from")
    parser.add_argument("--trees", required=True, choices=("built", "missing"), help="whether both clock trees exist")
    parser.add_argument("--constraints", default="constraints/cpnc_bank.sdc",
                        help="the partition's constraints, whose core_gclk pair is judged")
    parser.add_argument("--status", type=int, default=0, help="the timer's worst exit status")
    args = parser.parse_args()

    folder = pathlib.Path(args.measures)
    report = Report("clocks", "cpnc", [folder])
    if args.basis == "placement":
        trees = "both clock trees built" if args.trees == "built" else "before the clock trees are built"
        report.note(f"basis: {args.layouts}; {trees}; a level's extracted parasitics come from sign-off's "
                    "whole run of it")
    else:
        report.note(f"basis: {args.layouts}")
    if args.status != 0:
        return report.fail(f"the timer ended with status {args.status} (see {folder})")

    clocks = ["core_clk"] + [f"bank_clk{bank}" for bank in range(BANKS)]
    timing = ["setup_slack", "hold_slack", "partition_exceptions"]
    clock_names = [f"{clock}_{kind}" for clock in clocks for kind in ("flops", "insertion", "skew")]
    gray_names = [f"gray{bank}_{kind}" for bank in range(BANKS) for kind in ("bits", "delay", "spread")]
    gclk_names = [f"gclk{bank}_{edge}" for bank in range(BANKS) for edge in ("early", "late")]
    try:
        runs = {}
        for mode in MODES:
            for corner in CORNERS:
                required = timing + (clock_names + gray_names + gclk_names if mode == "func" else [])
                runs[mode, corner] = read_measures(folder / f"{mode}_{corner}.log", required)
        pairs = {corner: read_pair(args.constraints, ROLES[corner]) for corner in CORNERS}
    except Unreadable as error:
        return report.fail(str(error))

    for corner in CORNERS:
        measures = runs["func", corner]
        label = corner.upper()
        report.figure(f"core_clk insertion at {label}", measures["core_clk_insertion"],
                      f"at most {CORE_INSERTION:.0f} ps", measures["core_clk_insertion"] <= CORE_INSERTION, " ps")
        report.figure(f"core_clk skew at {label}", measures["core_clk_skew"], f"at most {CORE_SKEW:.0f} ps",
                      measures["core_clk_skew"] <= CORE_SKEW, " ps")
        for bank in range(BANKS):
            clock = f"bank_clk{bank}"
            report.figure(f"{clock} insertion at {label}", measures[f"{clock}_insertion"],
                          f"at most {BANK_INSERTION:.0f} ps", measures[f"{clock}_insertion"] <= BANK_INSERTION, " ps")
            report.figure(f"{clock} skew at {label}", measures[f"{clock}_skew"], f"at most {BANK_SKEW:.0f} ps",
                          measures[f"{clock}_skew"] <= BANK_SKEW, " ps")
        for bank in range(BANKS):
            bits = int(measures[f"gray{bank}_bits"])
            delay = measures[f"gray{bank}_delay"]
            spread = measures[f"gray{bank}_spread"]
            report.figure(f"u_bank{bank} Gray pointer ({bits} bits) delay at {label}", delay,
                          f"at most {GRAY_DELAY:.0f} ps", delay <= GRAY_DELAY and bits >= 2, " ps")
            report.figure(f"u_bank{bank} Gray pointer bit-to-bit spread at {label}", spread,
                          f"at most {GRAY_SPREAD:.0f} ps", spread <= GRAY_SPREAD and bits >= 2, " ps")
        judge_gclk(report, measures, corner, *pairs[corner])
    for mode in MODES:
        for corner in CORNERS:
            measures = runs[mode, corner]
            if measures["partition_exceptions"] <= 0:
                return report.fail(f"{mode} {corner}: the partition's crossing exceptions were not applied")
            for kind in ("setup", "hold"):
                slack = measures[f"{kind}_slack"]
                report.figure(f"flat {kind} slack, {mode} mode at {corner.upper()}", slack, "at least 0 ps",
                              slack >= 0, " ps")
    report.note(f"worst paths: {folder}/setup_*.rpt and hold_*.rpt")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
