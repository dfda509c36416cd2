#!/usr/bin/env python3
"""Latency and deskew of the top testbench across the bank clocks' phases, on the RTL.

Writes build/phase_sweep/table.csv (every run) and summary.json, and exits 1 when a run fails,
can't start, times out or prints no figure, or when a latency exceeds the limit."""

import argparse
import concurrent.futures
import csv
import dataclasses
import json
import os
import pathlib
import random
import re
import shlex
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402

BANKS = 4
PERIOD_PS = 888.9
COARSE_POINTS = 32
FINE_STEP_PS = 2
FINE_SPAN_PS = 60
FIXED_PHASES = (0, 310, 555, 777)
SLIDE_PS = 800
TIMEOUT_S = 300


@dataclasses.dataclass
class Run:
    kind: str
    test: str
    phases: tuple
    root: pathlib.Path
    drift_ps: int = 0
    slide_ps: int = 0
    line: str = ""
    case_seed: int = 0
    skews: tuple = ()
    log: pathlib.Path = None
    bank: int = None
    verdict: str = "not run"
    detail: str = ""
    figures: dict = dataclasses.field(default_factory=dict)
    compared: int = 0

    def plusargs(self):
        words = [f"+test={self.test}"]
        words += [f"+phase{bank}={phase}" for bank, phase in enumerate(self.phases)]
        words += [f"+drift_ps={self.drift_ps}", f"+slide_ps={self.slide_ps}", "+seed=1"]
        return words


def latency_limit():
    limits = tomllib.loads((ROOT / "signoff" / "cpnc.limits.toml").read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_latency_cycles":
            return int(goal["max"])
    raise SystemExit("phase sweep: no bench_latency_cycles goal in signoff/cpnc.limits.toml")


def wrap(phase):
    return int(round(phase)) % int(round(PERIOD_PS))


def coarse_phases():
    return [wrap(step * PERIOD_PS / COARSE_POINTS) for step in range(COARSE_POINTS)]


def base_sets(seeds):
    bases = [("fixed", FIXED_PHASES)]
    for seed in seeds:
        rng = random.Random(seed)
        bases.append((f"random {seed}", tuple(rng.randrange(0, int(round(PERIOD_PS))) for _ in range(BANKS))))
    return bases


def with_phase(phases, bank, phase):
    return tuple(phase if index == bank else value for index, value in enumerate(phases))


# the bench's log: its verdict is the last line, figures and the compared words come before
def judge(run, returncode, required):
    try:
        lines = run.log.read_text(errors="replace").splitlines()
    except OSError as error:
        run.verdict, run.detail = "error", f"no log ({error.strerror})"
        return
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
        if match:
            run.figures[match.group(1)] = float(match.group(2))
        match = re.match(r"case \w+: (\d+) words compared", line.strip())
        if match:
            run.compared = int(match.group(1))
    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    missing = [name for name in required if name not in run.figures]
    if returncode != 0 or last != "BENCH PASS":
        errors = [line.strip() for line in lines if "rror" in line][:1]
        run.verdict = "fail"
        run.detail = f"exit {returncode}, last line '{last}'" + (f", {errors[0]}" if errors else "")
    elif missing:
        run.verdict, run.detail = "fail", f"no FIGURE {' '.join(missing)}"
    elif run.compared == 0:
        run.verdict, run.detail = "fail", "no word compared"
    else:
        run.verdict = "pass"


# the command's leading NAME=VALUE words go to its environment, and its files are taken from here,
# since every run starts in the folder that holds its cases
def command_line(simulate):
    environment = dict(os.environ)
    words = shlex.split(simulate)
    while words and re.fullmatch(r"\w+=.*", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    return [str(pathlib.Path(word).resolve()) if pathlib.Path(word).exists() else word for word in words], environment


def execute(run, simulate, files, required):
    words, environment = command_line(simulate)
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
    judge(run, result.returncode, required)
    return run


class Runner:
    def __init__(self, arguments):
        self.simulate = arguments.simulate
        self.files = pathlib.Path(arguments.files).resolve()
        self.logs = pathlib.Path(arguments.out).resolve() / "logs"
        self.logs.mkdir(parents=True, exist_ok=True)
        self.jobs = arguments.jobs
        self.count = 0

    def run(self, runs, required):
        for run in runs:
            self.count += 1
            run.log = self.logs / f"{self.count:05d}_{run.kind.replace(' ', '_')}.log"
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            return list(pool.map(lambda run: execute(run, self.simulate, self.files, required), runs))


def latency_value(run):
    return run.figures.get("latency_cycles") if run.verdict == "pass" else None


# every point of a line where the figure changes between neighbours, the last point wrapping to the first
def flip_centres(points):
    ordered = sorted(points, key=lambda run: run.phases[run.bank])
    centres = []
    for index, run in enumerate(ordered):
        following = ordered[(index + 1) % len(ordered)]
        if latency_value(run) == latency_value(following):
            continue
        start = run.phases[run.bank]
        end = following.phases[run.bank] + (PERIOD_PS if index + 1 == len(ordered) else 0)
        centres.append((start + end) / 2)
    return centres


def sweep_latency(runner, root, seeds, banks):
    points = []
    fine = []
    for bank in banks:
        for base_name, base in base_sets(seeds):
            line = f"bank {bank} over {base_name}"
            coarse = []
            for phase in coarse_phases():
                run = Run("latency", "workload", with_phase(base, bank, phase), root, line=line, bank=bank)
                coarse.append(run)
            coarse = runner.run(coarse, ["latency_cycles"])
            points += coarse
            # the core clock edge itself is searched too, since there the buffer's fill changes
            for centre in [0.0] + flip_centres(coarse):
                search = []
                for offset in range(-FINE_SPAN_PS // 2, FINE_SPAN_PS // 2 + 1, FINE_STEP_PS):
                    run = Run("latency fine", "workload", with_phase(base, bank, wrap(centre + offset)), root,
                              line=line, bank=bank)
                    search.append(run)
                search = runner.run(search, ["latency_cycles"])
                fine.append((line, bank, centre, search))
    return points, fine


# the phase at which a fine search's figure changes, with the points either side
def flip_points(fine):
    flips = []
    for line, bank, centre, search in fine:
        ordered = sorted(search, key=lambda run: (run.phases[bank] - centre + PERIOD_PS / 2) % PERIOD_PS)
        for before, after in zip(ordered, ordered[1:]):
            if latency_value(before) != latency_value(after):
                flips.append({"line": line, "bank": bank, "before": before, "after": after})
    return flips


# both sides of every flip, and on each line the worst points nearest the core clock edge on either
# side, where the buffer's fill is about to change
def deskew_phase_sets(worst_runs, flips):
    sets = {}
    for flip in flips:
        sets.setdefault(flip["before"].phases, f"flip, {flip['line']}, before")
        sets.setdefault(flip["after"].phases, f"flip, {flip['line']}, after")
    lines = {}
    for run in worst_runs:
        lines.setdefault(run.line, []).append(run)
    for line, runs in lines.items():
        def offset(run):
            return (run.phases[run.bank] + PERIOD_PS / 2) % PERIOD_PS - PERIOD_PS / 2
        after = [run for run in runs if offset(run) > 0]
        before = [run for run in runs if offset(run) < 0]
        if after:
            run = min(after, key=offset)
            sets.setdefault(run.phases, f"worst point, {line}, {offset(run):.0f} ps after the core edge")
        if before:
            run = max(before, key=offset)
            sets.setdefault(run.phases, f"worst point, {line}, {-offset(run):.0f} ps before the core edge")
    return [(label, phases) for phases, label in sets.items()]


def deskew_skews(seed):
    rng = random.Random(seed)
    order = list(range(BANKS))
    rng.shuffle(order)
    values = [0, 32, rng.randint(1, 31), rng.randint(1, 31)]
    skews = [0] * BANKS
    for bank, value in zip(order, values):
        skews[bank] = value
    return tuple(skews)


def write_deskew_case(out, seed):
    root = out / "cases" / f"deskew_{seed}"
    stimulus = dataclasses.replace(make_cases.STREAM_CASES["deskew"], skews=deskew_skews(seed), seed=seed)
    make_cases.write_stream_case(root / "tests" / "cases" / "deskew", stimulus, make_cases.model.package_taps())
    return root


def crossings(phases, slide):
    return [bank for bank, phase in enumerate(phases) if (phase + slide) // PERIOD_PS != phase // PERIOD_PS]


def sweep_deskew(runner, out, seeds, phase_sets, case_root, jobs):
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        roots = dict(zip(seeds, pool.map(write_deskew_case, [out] * len(seeds), seeds)))
    runs = []
    for seed in seeds:
        for label, phases in phase_sets:
            run = Run("deskew", "deskew", phases, roots[seed], drift_ps=0, line=label, case_seed=seed,
                      skews=deskew_skews(seed))
            runs.append(run)
    # the committed case with every bank clock carried across a core clock edge, later and earlier
    worst_label, worst_phases = phase_sets[0]
    for slide in (SLIDE_PS, -SLIDE_PS):
        run = Run("deskew slide", "deskew", worst_phases, case_root, drift_ps=0, slide_ps=slide,
                  line=f"{worst_label}, banks {','.join(map(str, crossings(worst_phases, slide)))} cross an edge",
                  skews=make_cases.STREAM_CASES["deskew"].skews)
        runs.append(run)
    return runner.run(runs, [])


def write_table(path, runs):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "line", "phase0", "phase1", "phase2", "phase3", "drift_ps", "slide_ps",
                         "case_seed", "skews", "latency_cycles", "words_compared", "verdict", "detail", "log"])
        for run in runs:
            latency = run.figures.get("latency_cycles")
            writer.writerow([run.kind, run.line, *run.phases, run.drift_ps, run.slide_ps, run.case_seed or "",
                             " ".join(map(str, run.skews)), "" if latency is None else f"{latency:.0f}",
                             run.compared, run.verdict, run.detail, run.log.name])


def describe(run):
    return {"phases": list(run.phases), "latency_cycles": run.figures.get("latency_cycles"),
            "verdict": run.verdict, "line": run.line, "log": run.log.name}


# the commit that the runs saw, and whether its design, bench, cases or model had changes on top
def source_commit():
    def git(*words):
        result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"phase sweep: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()
    changes = git("status", "--porcelain", "--", "rtl", "tb", "tests/cases", "model", "scripts/phase_sweep.py")
    return git("rev-parse", "--short", "HEAD"), bool(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the table, the cases and the logs")
    parser.add_argument("--files", required=True, help="the simulator's file list, with absolute paths")
    parser.add_argument("--simulate", required=True, help="command that runs one bench: LOG FILE_LIST PLUSARGS")
    parser.add_argument("--jobs", type=int, default=8, help="simulator processes side by side")
    parser.add_argument("--root", default=str(ROOT), help="folder whose tests/cases the latency runs read")
    parser.add_argument("--random-seeds", type=int, nargs="*", default=[1, 2, 3],
                        help="seeds of the random phases at which the other banks stay")
    parser.add_argument("--deskew-seeds", type=int, nargs="*", default=list(range(101, 109)),
                        help="seeds of the deskew cases' bank orders, skews and data")
    parser.add_argument("--banks", type=int, nargs="*", default=list(range(BANKS)), help="banks to sweep")
    parser.add_argument("--only", choices=["latency"], help="skip the deskew runs")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    root = pathlib.Path(arguments.root).resolve()
    limit = latency_limit()
    commit, changed = source_commit()
    runner = Runner(arguments)

    points, fine = sweep_latency(runner, root, arguments.random_seeds, arguments.banks)
    latency_runs = points + [run for _, _, _, search in fine for run in search]
    flips = flip_points(fine)
    measured = [run for run in latency_runs if latency_value(run) is not None]
    worst = max((latency_value(run) for run in measured), default=None)
    worst_runs = [run for run in latency_runs if latency_value(run) == worst]

    deskew = []
    if arguments.only != "latency" and worst_runs:
        deskew = sweep_deskew(runner, out, arguments.deskew_seeds, deskew_phase_sets(worst_runs, flips), root,
                              arguments.jobs)

    runs = latency_runs + deskew
    write_table(out / "table.csv", runs)
    failed = [run for run in runs if run.verdict != "pass"]
    over = [run for run in measured if latency_value(run) > limit]
    summary = {
        "commit": commit,
        "uncommitted_changes": changed,
        "root": str(root),
        "jobs": arguments.jobs,
        "random_seeds": arguments.random_seeds,
        "deskew_seeds": arguments.deskew_seeds if deskew else [],
        "limit_cycles": limit,
        "latency_points": len(latency_runs),
        "latency_coarse_points": len(points),
        "latency_max_cycles": worst,
        "latency_min_cycles": min((latency_value(run) for run in measured), default=None),
        "latency_over_limit": [describe(run) for run in over],
        "worst_points": [describe(run) for run in worst_runs],
        "flips": [{"line": flip["line"], "bank": flip["bank"], "before": describe(flip["before"]),
                   "after": describe(flip["after"])} for flip in flips],
        "deskew_runs": [dict(describe(run), case_seed=run.case_seed, skews=list(run.skews), slide_ps=run.slide_ps,
                             words_compared=run.compared) for run in deskew],
        "failed": [dict(describe(run), detail=run.detail) for run in failed],
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"phase sweep: {len(latency_runs)} latency points, latency {summary['latency_min_cycles']} to {worst} "
          f"cycles (limit {limit}), {len(flips)} flips, {len(deskew)} deskew runs, {len(failed)} failed")
    for run in failed[:20]:
        print(f"  FAIL {run.kind} {run.line} phases {run.phases}: {run.detail} ({run.log})")
    for run in over[:20]:
        print(f"  OVER {run.line} phases {run.phases}: {latency_value(run):.0f} cycles ({run.log})")
    if failed or over or worst is None:
        print("phase sweep: FAIL")
        return 1
    print("phase sweep: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
