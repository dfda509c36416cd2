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
    detail: str = ""
    bench_figure: int = None
    compared: int = None
    monitor: dict = dataclasses.field(default_factory=dict)

    def plusargs(self):
        words = [f"+test={self.test}"]
        words += [f"+phase{bank}={phase}" for bank, phase in enumerate(self.phases)]
        words += [f"+drift_ps={self.drift_ps}", f"+slide_ps={self.slide_ps}", "+seed=1"]
        return words

    def largest(self):
        return self.monitor.get("largest")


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


LINE_FORMS = {
    "train": r"LATENCY train bank (\d) launch (\S+) read_edge (\d+) fill (\d+) delay (\d+) pipeline (-?\d+) cycles (-?\d+)",
    "first": r"LATENCY first_word bank (\d) cycles (-?\d+) output (\S+) period (\S+)",
    "start": r"LATENCY start bank (\d) edge (\d+) launch (\S+) phase_ps (\S+)",
    "bank": r"LATENCY bank (\d) words (\d+) delay (\d+) fill (\d+) (\d+) cycles (-?\d+) (-?\d+) exact (\S+) (\S+)",
    "worst": r"LATENCY worst bank (\d) cycles (-?\d+) launch (\S+) phase_ps (\S+) output_edge (\d+) fill (\d+)",
    "count": r"LATENCY count bank (\d) fill (\d) cycles (\d+) words (\d+)",
    "check": r"LATENCY check pipeline (-?\d+) first_output (-?\d+) last_output (-?\d+) port_words (\d+) "
             r"read_errors (\d+) pipeline_errors (\d+) port_errors (\d+) outside (\d+)",
    "largest": r"LATENCY largest (-?\d+)",
}


def read_monitor(lines):
    monitor = {"banks": {}, "starts": {}, "worst": {}, "train": {}, "counts": [], "errors": []}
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
            bank = int(values[0])
            if kind == "train":
                monitor["train"][bank] = {"fill": int(values[3]), "delay": int(values[4]), "cycles": int(values[6])}
            elif kind == "first":
                monitor["first_word"] = {"bank": bank, "cycles": int(values[1])}
            elif kind == "start":
                monitor["starts"][bank] = {"edge": int(values[1]), "launch": float(values[2]),
                                           "phase_ps": float(values[3])}
            elif kind == "bank":
                monitor["banks"][bank] = {"words": int(values[1]), "delay": int(values[2]),
                                          "fill_least": int(values[3]), "fill_most": int(values[4]),
                                          "least": int(values[5]), "most": int(values[6]),
                                          "exact_least": float(values[7]), "exact_most": float(values[8])}
            elif kind == "worst":
                monitor["worst"][bank] = {"cycles": int(values[1]), "launch": float(values[2]),
                                          "phase_ps": float(values[3]), "output_edge": int(values[4]),
                                          "fill": int(values[5])}
            elif kind == "count":
                monitor["counts"].append({"bank": bank, "fill": int(values[1]), "cycles": int(values[2]),
                                          "words": int(values[3])})
            elif kind == "check":
                names = ["pipeline", "first_output", "last_output", "port_words", "read_errors", "pipeline_errors",
                         "port_errors", "outside"]
                monitor["check"] = dict(zip(names, (int(value) for value in values)))
            elif kind == "largest":
                monitor["largest"] = int(values[0])
            break
        else:
            monitor["errors"].append(f"unread line '{line}'")
    return monitor


# everything that makes a run's figures unusable, in the order it is reported
def monitor_faults(run):
    monitor = run.monitor
    faults = list(monitor["errors"][:1])
    missing = [name for name in ("first_word", "check", "largest") if name not in monitor]
    missing += [f"bank {bank}" for bank in range(BANKS) if bank not in monitor["banks"]]
    missing += [f"start {bank}" for bank in range(BANKS) if bank not in monitor["starts"]]
    if missing:
        return faults + [f"no LATENCY figure for {', '.join(missing)}"]
    check = monitor["check"]
    for name in ("read_errors", "pipeline_errors", "port_errors", "outside"):
        if check[name]:
            faults.append(f"monitor {name.replace('_', ' ')} {check[name]}")
    if any(monitor["banks"][bank]["words"] == 0 for bank in range(BANKS)):
        faults.append("a bank with no word at the output")
    if run.compared is not None and check["port_words"] != run.compared:
        faults.append(f"monitor saw {check['port_words']} output words, the testbench compared {run.compared}")
    if run.test == "workload":
        if run.bench_figure is None:
            faults.append("no FIGURE latency_cycles")
        elif monitor["first_word"]["cycles"] != run.bench_figure:
            faults.append(f"first training word: monitor {monitor['first_word']['cycles']} cycles, "
                          f"testbench {run.bench_figure}")
    return faults


def judge(run, returncode, period_ps):
    try:
        lines = run.log.read_text(errors="replace").splitlines()
    except OSError as error:
        run.verdict, run.detail = "fail", f"no log ({error.strerror})"
        return
    for line in lines:
        match = re.fullmatch(r"FIGURE latency_cycles (\S+)", line.strip())
        if match:
            run.bench_figure = int(float(match.group(1)))
        match = re.match(r"case \w+: (\d+) words compared", line.strip())
        if match:
            run.compared = int(match.group(1))
    run.monitor = read_monitor(lines)
    bench = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    faults = []
    if returncode != 0 or bench != ["BENCH PASS"]:
        errors = [line.strip() for line in lines if "rror" in line and not line.startswith("LATENCY")][:1]
        faults.append(f"exit {returncode}, {bench[-1] if bench else 'no verdict'}" + (f", {errors[0]}" if errors else ""))
    faults += monitor_faults(run)
    if not faults and run.target_ps is not None:
        for bank in range(BANKS):
            measured = run.monitor["starts"][bank]["phase_ps"]
            if circular_distance(measured, run.target_ps, period_ps) > START_TOLERANCE_PS:
                faults.append(f"bank {bank} started at {measured:.1f} ps, planned {run.target_ps} ps")
    run.verdict = "fail" if faults else "pass"
    run.detail = "; ".join(faults)


def execute(run, simulate, files, period_ps):
    words, environment = phase_sweep.command_line(simulate)
    command = words + [str(run.log), str(files)] + run.plusargs()
    try:
        result = subprocess.run(command, cwd=run.root, env=environment, timeout=TIMEOUT_S,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        run.verdict, run.detail = "fail", f"timed out after {TIMEOUT_S} s"
        return run
    except OSError as error:
        run.verdict, run.detail = "fail", f"did not start ({error.strerror})"
        return run
    judge(run, result.returncode, period_ps)
    return run


class Runner:
    def __init__(self, arguments, period_ps):
        self.simulate = arguments.simulate
        self.files = pathlib.Path(arguments.files).resolve()
        self.root = pathlib.Path(arguments.root).resolve()
        self.logs = pathlib.Path(arguments.out).resolve() / "logs"
        self.logs.mkdir(parents=True, exist_ok=True)
        self.jobs = arguments.jobs
        self.period_ps = period_ps
        self.count = 0

    def run(self, runs):
        for run in runs:
            self.count += 1
            run.root = self.root
            run.log = self.logs / f"{self.count:04d}_{run.test}_d{run.drift_ps}_s{run.slide_ps}.log"
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            return list(pool.map(lambda run: execute(run, self.simulate, self.files, self.period_ps), runs))


# bank clock edge of the first word read by each buffer, from the fixed-phase runs; without drift
# the edge k of a bank falls at (k + 1) periods plus its phase
def measured_start_edges(runs, period_ps):
    edges = {bank: [] for bank in range(BANKS)}
    for run in runs:
        if run.verdict != "pass":
            continue
        for bank in range(BANKS):
            launch_ps = run.monitor["starts"][bank]["launch"] * 1000.0
            edges[bank].append(round((launch_ps - run.phases[bank]) / period_ps) - 1)
    if any(not values for values in edges.values()):
        return None
    return [int(statistics.median(edges[bank])) for bank in range(BANKS)]


def write_table(path, runs):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "test", "drift_ps", "slide_ps", "target_ps", "phase0", "phase1", "phase2", "phase3",
                         "start0_ps", "start1_ps", "start2_ps", "start3_ps", "cycles0", "cycles1", "cycles2",
                         "cycles3", "fill0", "fill1", "fill2", "fill3", "exact_most", "largest", "bench_figure",
                         "first_word", "verdict", "detail", "log"])
        for run in runs:
            monitor = run.monitor
            banks = monitor.get("banks", {})
            starts = monitor.get("starts", {})
            exact = max((banks[bank]["exact_most"] for bank in banks), default=None)
            writer.writerow([
                run.group, run.test, run.drift_ps, run.slide_ps, "" if run.target_ps is None else run.target_ps,
                *run.phases,
                *[f"{starts[bank]['phase_ps']:.1f}" if bank in starts else "" for bank in range(BANKS)],
                *[banks[bank]["most"] if bank in banks else "" for bank in range(BANKS)],
                *[banks[bank]["fill_most"] if bank in banks else "" for bank in range(BANKS)],
                "" if exact is None else f"{exact:.4f}", "" if run.largest() is None else run.largest(),
                "" if run.bench_figure is None else run.bench_figure,
                monitor.get("first_word", {}).get("cycles", ""), run.verdict, run.detail, run.log.name])


def describe(run):
    banks = run.monitor.get("banks", {})
    return {"test": run.test, "drift_ps": run.drift_ps, "slide_ps": run.slide_ps, "target_ps": run.target_ps,
            "phases": list(run.phases), "largest": run.largest(),
            "cycles": [banks[bank]["most"] if bank in banks else None for bank in range(BANKS)],
            "exact_most": [banks[bank]["exact_most"] if bank in banks else None for bank in range(BANKS)],
            "fill_most": [banks[bank]["fill_most"] if bank in banks else None for bank in range(BANKS)],
            "worst": {str(bank): value for bank, value in run.monitor.get("worst", {}).items()},
            "bench_figure": run.bench_figure, "verdict": run.verdict, "detail": run.detail, "log": run.log.name}


def source_commit():
    def git(*words):
        result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"latency drift: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()
    changes = git("status", "--porcelain", "--", "rtl", "tb", "tests/cases", "tests/latency",
                  "scripts/latency_drift.py")
    return git("rev-parse", "--short", "HEAD"), bool(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the table, the summary and the logs")
    parser.add_argument("--files", required=True, help="the simulator's file list with the monitor, absolute paths")
    parser.add_argument("--simulate", required=True, help="command that runs one bench: LOG FILE_LIST PLUSARGS")
    parser.add_argument("--jobs", type=int, default=3, help="simulator processes side by side")
    parser.add_argument("--root", default=str(ROOT), help="folder whose tests/cases the runs read")
    parser.add_argument("--tests", nargs="+", default=["workload", "deskew"], help="testbench runs to play")
    parser.add_argument("--drifts", type=int, nargs="+", default=[222, 444, 667, 889],
                        help="drift amplitudes in ps, each run also without drift")
    parser.add_argument("--targets", type=int, nargs="+", default=[2, 111, 222, 333, 444, 556, 667, 778, 887],
                        help="where each bank clock edge starts, in ps after a core clock edge")
    parser.add_argument("--slides", type=int, nargs="*", default=[-800, 800], help="slides in ps, without drift")
    parser.add_argument("--slide-targets", type=int, nargs="*", default=[2, 887],
                        help="start points of the slide runs, in ps after a core clock edge")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    law = bench_drift()
    period_ps = law[0]
    limit = phase_sweep.latency_limit()
    commit, changed = source_commit()
    runner = Runner(arguments, period_ps)

    fixed = [Run("fixed phase", test, target, (target,) * BANKS) for test in arguments.tests
             for target in arguments.targets]
    fixed += [Run("slide", test, target, (target,) * BANKS, slide_ps=slide) for test in arguments.tests
              for slide in arguments.slides for target in arguments.slide_targets]
    fixed = runner.run(fixed)
    start_edges = measured_start_edges([run for run in fixed if run.group == "fixed phase"], period_ps)

    # without the start edges the drift runs can't be placed, and count as missing
    drifting = []
    if start_edges is not None:
        drifting = [Run("drift", test, target, start_phases(target, drift, start_edges, law), drift_ps=drift)
                    for test in arguments.tests for drift in arguments.drifts for target in arguments.targets]
        drifting = runner.run(drifting)

    runs = fixed + drifting
    planned = len(arguments.tests) * len(arguments.targets) * (1 + len(arguments.drifts))
    planned += len(arguments.tests) * len(arguments.slides) * len(arguments.slide_targets)
    write_table(out / "table.csv", runs)
    failed = [run for run in runs if run.verdict != "pass"]
    measured = [run for run in runs if run.largest() is not None and run.monitor.get("check")]
    largest = max((run.largest() for run in measured), default=None)
    over = [run for run in measured if run.largest() > limit]
    ranked = sorted(measured, key=lambda run: (run.largest(), max(bank["exact_most"] for bank in
                                                                   run.monitor["banks"].values())), reverse=True)
    by_drift = {}
    for run in measured:
        key = f"{run.test}, drift {run.drift_ps} ps, slide {run.slide_ps} ps"
        by_drift[key] = max(by_drift.get(key, run.largest()), run.largest())
    summary = {
        "commit": commit,
        "uncommitted_changes": changed,
        "root": str(runner.root),
        "jobs": arguments.jobs,
        "limit_cycles": limit,
        "start_edges": start_edges,
        "runs_planned": planned,
        "runs": len(runs),
        "runs_measured": len(measured),
        "largest_cycles": largest,
        "runs_over_limit": len(over),
        "largest_by_setting": by_drift,
        "worst_points": [describe(run) for run in ranked[:12]],
        "failed": [describe(run) for run in failed],
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"latency drift: {len(runs)} of {planned} runs, {len(failed)} failed, start edges {start_edges}")
    for key, value in by_drift.items():
        print(f"  {key}: largest {value} cycles")
    for run in failed[:20]:
        print(f"  FAIL {run.test} drift {run.drift_ps} slide {run.slide_ps} phases {run.phases}: {run.detail} "
              f"({run.log})")
    print(f"latency drift: largest {largest} cycles less the alignment delay (limit {limit}), "
          f"{len(over)} of {len(measured)} measured runs over it")
    if failed or len(runs) != planned or largest is None or over:
        print("latency drift: FAIL")
        return 1
    print("latency drift: every run measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
