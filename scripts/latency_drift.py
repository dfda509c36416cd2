#!/usr/bin/env python3
"""Latency of every output word while the bank clocks drift, from the testbench on the RTL with the
latency monitor bound into the top."""

import argparse
import concurrent.futures
import csv
import dataclasses
import json
import math
import pathlib
import re
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import phase_sweep  # noqa: E402

BANKS = 4
TIMEOUT_S = 300
START_TOLERANCE_PS = 4.0

# what each group is judged on: the bound on latency and slips, the margin on slips alone, the
# cases on the latency of the words inside the bound, and the larger drifts on nothing
GROUP_JUDGE = {
    "fixed phase": "bound",
    "default drift": "bound",
    "bound": "bound",
    "margin": "margin",
    "larger": "record",
    "cases": "case",
    "wake": "wake",
}

# runs in which the testbench skips the words of a deliberately broken alignment, so that it
# compares fewer words than leave the port
SUSPENDING_TESTS = ("resets", "delay")


@dataclasses.dataclass
class Run:
    group: str
    test: str
    target_ps: int
    phases: tuple
    drift_ps: int = 0
    slide_ps: int = 0
    root: pathlib.Path = None
    log: pathlib.Path = None
    verdict: str = "not run"
    faults: list = dataclasses.field(default_factory=list)
    misses: list = dataclasses.field(default_factory=list)
    bench: str = ""
    bench_figure: int = None
    compared: int = None
    monitor: dict = dataclasses.field(default_factory=dict)

    @property
    def judge(self):
        return GROUP_JUDGE[self.group]

    def plusargs(self):
        words = [f"+test={self.test}"]
        words += [f"+phase{bank}={phase}" for bank, phase in enumerate(self.phases)]
        words += [f"+drift_ps={self.drift_ps}", f"+slide_ps={self.slide_ps}", "+seed=1"]
        return words

    def largest(self):
        return self.monitor.get("largest", {}).get("inside")

    def largest_overall(self):
        figures = self.monitor.get("largest")
        if not figures:
            return None
        values = [value for value in figures.values() if value > -1000]
        return max(values) if values else None

    def slips(self):
        slips = self.monitor.get("slips")
        return None if slips is None else sum(slips)

    def exact(self):
        banks = self.monitor.get("banks", {})
        return max((banks[bank]["exact_most"] for bank in banks), default=None)

    def name(self):
        return f"{self.test} drift {self.drift_ps} slide {self.slide_ps} start {self.target_ps} ps"


# the drift law of the locked testbench, read from its source so that the start phases follow it
def bench_drift():
    text = (ROOT / "tb" / "cpnc_tb.sv").read_text()
    period = re.search(r"real period = ([0-9.]+);", text)
    cycles = re.search(r"int drift_cycles \[BANK_COUNT\] = '\{([^}]*)\};", text)
    offsets = re.search(r"real drift_offset \[BANK_COUNT\] = '\{([^}]*)\};", text)
    if not (period and cycles and offsets):
        raise SystemExit("latency drift: the drift law of tb/cpnc_tb.sv was not found")
    cycles = [int(value) for value in cycles.group(1).split(",")]
    offsets = [float(value) for value in offsets.group(1).split(",")]
    if len(cycles) != BANKS or len(offsets) != BANKS:
        raise SystemExit("latency drift: tb/cpnc_tb.sv does not give four drift periods and offsets")
    return float(period.group(1)) * 1000.0, cycles, offsets


def triangle(position):
    fraction = position - math.floor(position)
    if fraction < 0.25:
        return 4.0 * fraction
    if fraction < 0.75:
        return 2.0 - 4.0 * fraction
    return 4.0 * fraction - 4.0


def circular_ps(value, period_ps):
    value = math.fmod(value, period_ps)
    return value + period_ps if value < 0 else value


def circular_distance(first, second, period_ps):
    difference = abs(circular_ps(first, period_ps) - circular_ps(second, period_ps))
    return min(difference, period_ps - difference)


# each bank's plusarg phase that puts its clock edge target_ps after a core clock edge at the
# launch of the first word that its buffer reads
def start_phases(target_ps, drift_ps, start_edges, law):
    period_ps, cycles, offsets = law
    phases = []
    for bank in range(BANKS):
        drift = drift_ps * triangle(start_edges[bank] / cycles[bank] + offsets[bank])
        phases.append(int(round(circular_ps(target_ps - drift, period_ps))) % int(round(period_ps)))
    return tuple(phases)


NUMBER = r"(-?[0-9.]+)"
LINE_FORMS = {
    "align": r"LATENCY align (\d+) edge (\d+) kind (\w+) pipeline" + r" (-?\d+)" * 4 + " delay" + r" (\d+)" * 4
             + " cycles" + r" (-?\d+)" * 4 + " fill" + r" (\d+)" * 4,
    "aligned": r"LATENCY aligned (\d+) words (\d+) cycles (-?\d+) (-?\d+) unjudged (\d+) end (\d+) reason (\w+)",
    "first": r"LATENCY first_word bank (\d) cycles (-?\d+) output (\S+) period (\S+)",
    "start": r"LATENCY start bank (\d) edge (\d+) launch (\S+) phase_ps (\S+)",
    "slip": r"LATENCY slip bank (\d) edge (\d+)",
    "bank": r"LATENCY bank (\d) words (\d+) delay (\d+) fill (\d+) (\d+) cycles (-?\d+) (-?\d+) exact (\S+) (\S+) "
            r"moved " + NUMBER + " " + NUMBER,
    "worst": r"LATENCY worst bank (\d) cycles (-?\d+) launch (\S+) phase_ps (\S+) output_edge (\d+) fill (\d+)",
    "count": r"LATENCY count bank (\d) fill (\d) cycles (\d+) words (\d+)",
    "slips": r"LATENCY slips (\d+) (\d+) (\d+) (\d+) starts (\d+) (\d+) (\d+) (\d+)",
    "check": r"LATENCY check pipeline (-?\d+) first_output (-?\d+) last_output (-?\d+) port_words (\d+) "
             r"read_errors (\d+) pipeline_errors (\d+) port_errors (\d+) outside (\d+) alignments (\d+) "
             r"losses (\d+) unfollowed (\d+) excused (\d+) valid_errors (\d+)",
    "largest": r"LATENCY largest (-?\d+) beyond_words (\d+) beyond_largest (-?\d+) slipped_words (\d+) "
               r"slipped_largest (-?\d+)",
}
CHECK_NAMES = ["pipeline", "first_output", "last_output", "port_words", "read_errors", "pipeline_errors",
               "port_errors", "outside", "alignments", "losses", "unfollowed", "excused", "valid_errors"]


def read_monitor(lines):
    monitor = {"banks": {}, "starts": {}, "restarts": [], "worst": {}, "aligns": [], "ends": [], "counts": [],
               "slip_events": [], "errors": []}
    for line in lines:
        line = line.strip()
        if not line.startswith("LATENCY"):
            continue
        if line.startswith("LATENCY error"):
            monitor["errors"].append(line)
            continue
        for kind, form in LINE_FORMS.items():
            match = re.fullmatch(form, line)
            if not match:
                continue
            values = match.groups()
            if kind == "align":
                monitor["aligns"].append({"number": int(values[0]), "edge": int(values[1]), "kind": values[2],
                                          "pipeline": [int(value) for value in values[3:7]],
                                          "delay": [int(value) for value in values[7:11]],
                                          "cycles": [int(value) for value in values[11:15]],
                                          "fill": [int(value) for value in values[15:19]]})
            elif kind == "aligned":
                monitor["ends"].append({"number": int(values[0]), "words": int(values[1]), "least": int(values[2]),
                                        "most": int(values[3]), "unjudged": int(values[4]), "edge": int(values[5]),
                                        "reason": values[6]})
            elif kind == "first":
                monitor["first_word"] = {"bank": int(values[0]), "cycles": int(values[1])}
            elif kind == "start":
                start = {"bank": int(values[0]), "edge": int(values[1]), "launch": float(values[2]),
                         "phase_ps": float(values[3])}
                monitor["starts"].setdefault(start["bank"], start)
                monitor["restarts"].append(start)
            elif kind == "slip":
                monitor["slip_events"].append({"bank": int(values[0]), "edge": int(values[1])})
            elif kind == "bank":
                monitor["banks"][int(values[0])] = {
                    "words": int(values[1]), "delay": int(values[2]), "fill_least": int(values[3]),
                    "fill_most": int(values[4]), "least": int(values[5]), "most": int(values[6]),
                    "exact_least": float(values[7]), "exact_most": float(values[8]),
                    "moved_earliest_ps": float(values[9]), "moved_latest_ps": float(values[10])}
            elif kind == "worst":
                monitor["worst"][int(values[0])] = {"cycles": int(values[1]), "launch": float(values[2]),
                                                    "phase_ps": float(values[3]), "output_edge": int(values[4]),
                                                    "fill": int(values[5])}
            elif kind == "count":
                monitor["counts"].append({"bank": int(values[0]), "fill": int(values[1]), "cycles": int(values[2]),
                                          "words": int(values[3])})
            elif kind == "slips":
                monitor["slips"] = [int(value) for value in values[:4]]
                monitor["start_counts"] = [int(value) for value in values[4:]]
            elif kind == "check":
                monitor["check"] = dict(zip(CHECK_NAMES, (int(value) for value in values)))
            elif kind == "largest":
                monitor["largest"] = {"inside": int(values[0]), "beyond": int(values[2]), "slipped": int(values[4])}
                monitor["beyond_words"] = int(values[1])
                monitor["slipped_words"] = int(values[3])
            break
        else:
            monitor["errors"].append(f"unread line '{line}'")
    return monitor


# everything that makes a run's figures unusable, in the order it is reported
def monitor_faults(run):
    monitor = run.monitor
    faults = list(monitor["errors"][:1])
    missing = [name for name in ("first_word", "check", "largest", "slips") if name not in monitor]
    missing += [f"bank {bank}" for bank in range(BANKS) if bank not in monitor["banks"]]
    missing += [f"start {bank}" for bank in range(BANKS) if bank not in monitor["starts"]]
    if missing:
        return faults + [f"no LATENCY figure for {', '.join(missing)}"]
    check = monitor["check"]
    for name in ("read_errors", "pipeline_errors", "port_errors", "outside", "unfollowed", "valid_errors"):
        if check[name]:
            faults.append(f"monitor {name.replace('_', ' ')} {check[name]}")
    if any(monitor["banks"][bank]["words"] == 0 for bank in range(BANKS)):
        faults.append("a bank with no judged word at the output")
    if run.compared is None:
        faults.append("no count of compared words")
    elif run.test in SUSPENDING_TESTS:
        if check["port_words"] < run.compared:
            faults.append(f"monitor saw {check['port_words']} output words, the testbench compared {run.compared}")
    elif check["port_words"] != run.compared:
        faults.append(f"monitor saw {check['port_words']} output words, the testbench compared {run.compared}")
    if run.test == "workload":
        if run.bench_figure is None:
            faults.append("no FIGURE latency_cycles")
        elif monitor["first_word"]["cycles"] != run.bench_figure:
            faults.append(f"first training word: monitor {monitor['first_word']['cycles']} cycles, "
                          f"testbench {run.bench_figure}")
    return faults


# what a run misses against its group's rule, apart from faults that leave it without figures; the
# larger drifts list every word's latency, since most of their words lie beyond the bound
def rule_misses(run, limit):
    judge = run.judge
    misses = []
    if run.bench != "BENCH PASS":
        misses.append(run.bench)
    slips = run.slips()
    if judge in ("bound", "margin", "record") and slips:
        banks = [bank for bank, count in enumerate(run.monitor["slips"]) if count]
        misses.append(f"slip on bank {', '.join(str(bank) for bank in banks)}")
    if judge in ("bound", "case", "wake") and run.largest() > limit:
        misses.append(f"latency {run.largest()} cycles over {limit}")
    if judge == "record" and run.largest_overall() > limit:
        misses.append(f"latency {run.largest_overall()} cycles over {limit}, "
                      f"{run.monitor['beyond_words']} words beyond the drift bound")
    if judge == "bound" and (run.monitor["beyond_words"] or run.monitor["slipped_words"]):
        misses.append(f"{run.monitor['beyond_words']} words beyond the drift bound, "
                      f"{run.monitor['slipped_words']} after a slip")
    if judge == "wake" and not any(align["kind"] == "resume" for align in run.monitor["aligns"]):
        misses.append("no output resumed after a dark period")
    return misses


def judge(run, returncode, period_ps, limit):
    try:
        lines = run.log.read_text(errors="replace").splitlines()
    except OSError as error:
        run.verdict, run.faults = "fail", [f"no log ({error.strerror})"]
        return
    compared = []
    for line in lines:
        match = re.fullmatch(r"FIGURE latency_cycles (\S+)", line.strip())
        if match:
            run.bench_figure = int(float(match.group(1)))
        match = re.match(r"case \w+: (\d+) words compared", line.strip())
        if match:
            compared.append(int(match.group(1)))
    run.compared = sum(compared) if compared else None
    run.monitor = read_monitor(lines)
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    run.bench = verdicts[-1] if verdicts else "no verdict"
    if run.bench == "BENCH PASS" and returncode != 0:
        run.bench = f"BENCH PASS with exit {returncode}"
    if run.bench != "BENCH PASS":
        errors = [line.strip() for line in lines if "rror" in line and "LATENCY error" not in line][:1]
        run.bench += f" ({errors[0]})" if errors else ""
    if run.bench == "no verdict":
        run.faults.append(f"exit {returncode} without a verdict")
    run.faults += monitor_faults(run)
    if not run.faults:
        for bank in range(BANKS):
            measured = run.monitor["starts"][bank]["phase_ps"]
            if circular_distance(measured, run.target_ps, period_ps) > START_TOLERANCE_PS:
                run.faults.append(f"bank {bank} started at {measured:.1f} ps, planned {run.target_ps} ps")
    if not run.faults:
        run.misses = rule_misses(run, limit)
    if run.faults:
        run.verdict = "fail"
    elif run.misses:
        run.verdict = "listed" if run.judge == "record" else "fail"
    else:
        run.verdict = "pass"


def execute(run, simulate, files, period_ps, limit):
    words, environment = phase_sweep.command_line(simulate)
    command = words + [str(run.log), str(files)] + run.plusargs()
    try:
        result = subprocess.run(command, cwd=run.root, env=environment, timeout=TIMEOUT_S,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        run.verdict, run.faults = "fail", [f"timed out after {TIMEOUT_S} s"]
        return run
    except OSError as error:
        run.verdict, run.faults = "fail", [f"did not start ({error.strerror})"]
        return run
    judge(run, result.returncode, period_ps, limit)
    return run


class Runner:
    def __init__(self, arguments, period_ps, limit):
        self.simulate = arguments.simulate
        self.files = pathlib.Path(arguments.files).resolve()
        self.root = pathlib.Path(arguments.root).resolve()
        self.logs = pathlib.Path(arguments.out).resolve() / "logs"
        self.logs.mkdir(parents=True, exist_ok=True)
        self.jobs = arguments.jobs
        self.period_ps = period_ps
        self.limit = limit
        self.count = 0

    def run(self, runs):
        for run in runs:
            self.count += 1
            run.root = self.root
            run.log = self.logs / f"{self.count:04d}_{run.test}_d{run.drift_ps}_s{run.slide_ps}_t{run.target_ps}.log"
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            return list(pool.map(lambda run: execute(run, self.simulate, self.files, self.period_ps, self.limit),
                                 runs))


# bank clock edge of the first word read by each buffer, from the fixed-phase runs; without drift
# the edge k of a bank falls at (k + 1) periods plus its phase
def measured_start_edges(runs, period_ps):
    edges = {bank: [] for bank in range(BANKS)}
    for run in runs:
        if run.faults:
            continue
        for bank in range(BANKS):
            launch_ps = run.monitor["starts"][bank]["launch"] * 1000.0
            edges[bank].append(round((launch_ps - run.phases[bank]) / period_ps) - 1)
    if any(not values for values in edges.values()):
        return None
    return [int(statistics.median(edges[bank])) for bank in range(BANKS)]


# the settings of the bound's drift runs that read the largest latency, nearest the limit first
def worst_points(runs, count):
    drifting = [run for run in runs if run.group in ("default drift", "bound") and run.slide_ps == 0
                and not run.faults]
    ranked = sorted(drifting, key=lambda run: (run.largest(), run.exact()), reverse=True)
    points = []
    for run in ranked:
        point = (run.target_ps, run.drift_ps, run.phases)
        if point not in points:
            points.append(point)
    return points[:count]


def write_table(path, runs):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "judge", "test", "drift_ps", "slide_ps", "target_ps", "phase0", "phase1", "phase2",
                         "phase3", "start0_ps", "start1_ps", "start2_ps", "start3_ps", "cycles0", "cycles1", "cycles2",
                         "cycles3", "fill0", "fill1", "fill2", "fill3", "moved_earliest_ps", "moved_latest_ps",
                         "exact_most", "largest", "largest_overall", "beyond_words", "slipped_words", "slips",
                         "alignments", "bench_figure", "first_word", "bench", "verdict", "detail", "log"])
        for run in runs:
            monitor = run.monitor
            banks = monitor.get("banks", {})
            starts = monitor.get("starts", {})
            exact = run.exact()
            writer.writerow([
                run.group, run.judge, run.test, run.drift_ps, run.slide_ps, run.target_ps, *run.phases,
                *[f"{starts[bank]['phase_ps']:.1f}" if bank in starts else "" for bank in range(BANKS)],
                *[banks[bank]["most"] if bank in banks else "" for bank in range(BANKS)],
                *[banks[bank]["fill_most"] if bank in banks else "" for bank in range(BANKS)],
                f"{min(bank['moved_earliest_ps'] for bank in banks.values()):.1f}" if banks else "",
                f"{max(bank['moved_latest_ps'] for bank in banks.values()):.1f}" if banks else "",
                "" if exact is None else f"{exact:.4f}", "" if run.largest() is None else run.largest(),
                "" if run.largest_overall() is None else run.largest_overall(),
                monitor.get("beyond_words", ""), monitor.get("slipped_words", ""),
                "" if run.slips() is None else " ".join(str(count) for count in monitor["slips"]),
                monitor.get("check", {}).get("alignments", ""),
                "" if run.bench_figure is None else run.bench_figure,
                monitor.get("first_word", {}).get("cycles", ""), run.bench, run.verdict,
                "; ".join(run.faults + run.misses), run.log.name])


def describe(run):
    banks = run.monitor.get("banks", {})
    return {"group": run.group, "test": run.test, "drift_ps": run.drift_ps, "slide_ps": run.slide_ps,
            "target_ps": run.target_ps, "phases": list(run.phases), "largest": run.largest(),
            "largest_overall": run.largest_overall(), "slips": run.monitor.get("slips"),
            "cycles": [banks[bank]["most"] if bank in banks else None for bank in range(BANKS)],
            "exact_most": [banks[bank]["exact_most"] if bank in banks else None for bank in range(BANKS)],
            "fill_most": [banks[bank]["fill_most"] if bank in banks else None for bank in range(BANKS)],
            "moved_ps": [[banks[bank]["moved_earliest_ps"], banks[bank]["moved_latest_ps"]] if bank in banks else None
                         for bank in range(BANKS)],
            "worst": {str(bank): value for bank, value in run.monitor.get("worst", {}).items()},
            "aligns": run.monitor.get("aligns", []), "ends": run.monitor.get("ends", []),
            "bench_figure": run.bench_figure, "bench": run.bench, "verdict": run.verdict,
            "faults": run.faults, "misses": run.misses, "log": run.log.name}


def source_commit():
    def git(*words):
        result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"latency drift: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()
    changes = git("status", "--porcelain", "--", "rtl", "tb", "tests/cases", "tests/latency",
                  "scripts/latency_drift.py", "signoff/cpnc.limits.toml")
    return git("rev-parse", "--short", "HEAD"), bool(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the table, the summary and the logs")
    parser.add_argument("--files", required=True, help="the simulator's file list with the monitor, absolute paths")
    parser.add_argument("--simulate", required=True, help="command that runs one bench: LOG FILE_LIST PLUSARGS")
    parser.add_argument("--jobs", type=int, default=8, help="simulator processes side by side")
    parser.add_argument("--root", default=str(ROOT), help="folder whose tests/cases the runs read")
    parser.add_argument("--groups", nargs="+", default=[name for name in GROUP_JUDGE if name != "fixed phase"],
                        choices=[name for name in GROUP_JUDGE if name != "fixed phase"],
                        help="groups to play besides the fixed-phase runs, which place the others")
    parser.add_argument("--tests", nargs="+", default=["workload", "deskew"], help="testbench runs of the drift groups")
    parser.add_argument("--targets", type=int, nargs="+", default=[2, 111, 222, 333, 444, 556, 667, 778, 887],
                        help="where each bank clock edge starts, in ps after a core clock edge")
    parser.add_argument("--default-drift", type=int, default=222, help="the testbench's own drift amplitude, ps")
    parser.add_argument("--bound-drift", type=int, default=444, help="drift amplitude that moves banks 1 and 3 "
                        "a period, ps")
    parser.add_argument("--bound-slide", type=int, default=888, help="slide either way at the bound, ps")
    parser.add_argument("--margin-drift", type=int, default=555, help="drift amplitude of the margin, ps")
    parser.add_argument("--margin-slide", type=int, default=1111, help="slide either way of the margin, ps")
    parser.add_argument("--larger-drifts", type=int, nargs="*", default=[667, 889], help="recorded, not judged")
    parser.add_argument("--cases", nargs="+", default=["resets", "delay", "retrain", "dark"],
                        help="testbench runs with resets, delay changes, retraining and dark periods")
    parser.add_argument("--case-targets", type=int, nargs="+", default=[2, 444, 887],
                        help="start points of the case runs, ps after a core clock edge")
    parser.add_argument("--case-drifts", type=int, nargs="+", default=[222, 444], help="drifts of the case runs, ps")
    parser.add_argument("--wake-points", type=int, default=3, help="worst drift settings at which dark runs")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    law = bench_drift()
    period_ps = law[0]
    limit = phase_sweep.latency_limit()
    commit, changed = source_commit()
    runner = Runner(arguments, period_ps, limit)
    groups = arguments.groups

    fixed = [Run("fixed phase", test, target, (target,) * BANKS) for test in arguments.tests
             for target in arguments.targets]
    slides = []
    for group, slide in (("bound", arguments.bound_slide), ("margin", arguments.margin_slide)):
        if group in groups:
            slides += [Run(group, test, target, (target,) * BANKS, slide_ps=direction * slide)
                       for test in arguments.tests for direction in (-1, 1) for target in arguments.targets]
    first = runner.run(fixed + slides)
    start_edges = measured_start_edges([run for run in first if run.group == "fixed phase"], period_ps)

    # without the start edges the drift runs can't be placed, and count as missing
    settings = []
    for group, drifts in (("default drift", [arguments.default_drift]), ("bound", [arguments.bound_drift]),
                          ("margin", [arguments.margin_drift]), ("larger", arguments.larger_drifts)):
        if group in groups:
            settings += [(group, test, drift, target) for test in arguments.tests for drift in drifts
                         for target in arguments.targets]
    if "cases" in groups:
        settings += [("cases", test, drift, target) for test in arguments.cases for drift in arguments.case_drifts
                     for target in arguments.case_targets]
    drifting = []
    wake = []
    if start_edges is not None:
        drifting = runner.run([Run(group, test, target, start_phases(target, drift, start_edges, law), drift_ps=drift)
                               for group, test, drift, target in settings])
        if "wake" in groups:
            wake = runner.run([Run("wake", "dark", target, phases, drift_ps=drift)
                               for target, drift, phases in worst_points(first + drifting, arguments.wake_points)])

    runs = first + drifting + wake
    planned = len(fixed) + len(slides) + len(settings) + ("wake" in groups) * arguments.wake_points
    write_table(out / "table.csv", runs)

    judged = [run for run in runs if run.judge != "record"]
    failed = [run for run in runs if run.verdict == "fail"]
    listed = [run for run in runs if run.verdict == "listed"]
    report = {}
    for group in GROUP_JUDGE:
        members = [run for run in runs if run.group == group]
        if not members:
            continue
        measured = [run for run in members if run.largest() is not None]
        report[group] = {
            "judged_on": GROUP_JUDGE[group],
            "runs": len(members),
            "failed": sum(run.verdict == "fail" for run in members),
            "listed": sum(run.verdict == "listed" for run in members),
            "largest": max((run.largest() for run in measured), default=None),
            "largest_overall": max((run.largest_overall() for run in measured), default=None),
            "runs_with_slip": sum(bool(run.slips()) for run in measured),
        }
    summary = {
        "commit": commit,
        "uncommitted_changes": changed,
        "root": str(runner.root),
        "jobs": arguments.jobs,
        "limit_cycles": limit,
        "start_edges": start_edges,
        "runs_planned": planned,
        "runs": len(runs),
        "groups": report,
        "largest_judged": max((run.largest() for run in judged if run.judge in ("bound", "case", "wake")
                               and run.largest() is not None), default=None),
        "wake": [describe(run) for run in wake],
        "worst_points": [describe(run) for run in sorted(
            [run for run in runs if run.largest() is not None],
            key=lambda run: (run.largest(), run.exact()), reverse=True)[:12]],
        "failed": [describe(run) for run in failed],
        "listed": [describe(run) for run in listed],
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"latency drift: {len(runs)} of {planned} runs on {commit}{' with changes' if changed else ''}, "
          f"start edges {start_edges}, limit {limit} cycles")
    for group, figures in report.items():
        print(f"  {group} ({figures['judged_on']}): {figures['runs']} runs, {figures['failed']} failed, "
              f"{figures['listed']} listed, largest {figures['largest']} cycles inside the bound "
              f"({figures['largest_overall']} in all), {figures['runs_with_slip']} with a slip")
    for run in failed[:30]:
        print(f"  FAIL {run.group}: {run.name()}: {'; '.join(run.faults + run.misses)} ({run.log.name})")
    for run in listed[:30]:
        print(f"  not judged {run.group}: {run.name()}: {'; '.join(run.misses)} ({run.log.name})")
    if failed or len(runs) != planned or start_edges is None:
        print("latency drift: FAIL")
        return 1
    print("latency drift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
