#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH_TOOL = ROOT / "tools" / "unit_bench.sh"
BUILD_SECONDS = 600
RUN_SECONDS = 300
FIELDS = ("name", "description", "bench", "file", "old", "new", "expect")
MODES = ("verilate", "fourstate")


@dataclass
class Bench:
    top: str
    files: str
    runs: list


# the slip run judges only the slip flag, so it is left out
BENCHES = {
    "capture": Bench("cpnc_capture_tb", "tests/unit/capture/files.f",
                     ["+seed=1", "+seed=2 +phase_ps=700 +wander_ps=400"]),
    "capture_drift": Bench("cpnc_capture_drift_tb", "tests/unit/capture/drift_files.f",
                           ["+phase_ps=355 +late_ps=1111 +early_ps=1111",
                            "+phase_ps=800 +late_ps=1111 +early_ps=1111",
                            "+phase_ps=800 +late_ps=1778 +slip=1",
                            "+phase_ps=355 +late_ps=1778 +slip=1",
                            "+phase_ps=355 +early_ps=2844 +slip=1"]),
    "clock_root": Bench("cpnc_clock_root_tb", "tests/unit/clock_root/files.f", ["+seed=1"]),
    "corrector": Bench("cpnc_corrector_tb", "tests/unit/corrector/files.f", [""]),
    "estimator": Bench("cpnc_estimator_tb", "tests/unit/estimator/files.f", [""]),
    "reset_sync": Bench("cpnc_reset_sync_tb", "tests/unit/reset_sync/files.f", ["+seed=1"]),
}


class Broken(Exception):
    pass


def load_table(path):
    try:
        table = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Broken(f"{path}: {error}")
    mutants = table.get("mutant", [])
    if not mutants:
        raise Broken(f"{path}: no mutant")
    names = set()
    for mutant in mutants:
        missing = [field for field in FIELDS if not mutant.get(field)]
        if missing:
            raise Broken(f"{path}: {mutant.get('name', '?')} has no {', '.join(missing)}")
        if mutant["bench"] not in BENCHES:
            raise Broken(f"{path}: {mutant['name']} names an unknown bench {mutant['bench']}")
        if mutant["name"] in names:
            raise Broken(f"{path}: {mutant['name']} stands twice")
        names.add(mutant["name"])
    return mutants


def slug(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def prepare(work, bench, mutant):
    # copy the RTL, apply the edit and point the bench's file list at the copy
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    if mutant is not None:
        target = work / mutant["file"]
        if not mutant["file"].startswith("rtl/") or not target.is_file():
            raise Broken(f"{mutant['name']}: no RTL file {mutant['file']}")
        text = target.read_text()
        count = text.count(mutant["old"])
        if count != 1:
            raise Broken(f"{mutant['name']}: the edit applies {count} times in {mutant['file']}, not once")
        target.write_text(text.replace(mutant["old"], mutant["new"]))
    lines = []
    for line in (ROOT / bench.files).read_text().split():
        lines.append(str(work / line) if line.startswith("rtl/") else str(ROOT / line))
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def call(command, log, seconds):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Broken(f"{log}: no end after {seconds} s")
    except OSError as error:
        raise Broken(f"{log}: {error}")
    return result.returncode, Path(log).read_text(errors="replace")


def verdict(log, status, text):
    # the last verdict line counts; a pass must exit 0, a fail may exit 0 or 1
    found = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.MULTILINE)
    if not found:
        raise Broken(f"{log}: no verdict (exit {status})")
    if status not in (0, 1) or (found[-1] == "PASS" and status != 0):
        raise Broken(f"{log}: verdict {found[-1]} with exit {status}")
    return found[-1]


def run_bench(work, bench, files, mode):
    results = []
    if mode == "verilate":
        objects = work / "verilate"
        status, _ = call(["bash", str(BENCH_TOOL), "build", str(objects), bench.top, str(files)],
                         work / "build.log", BUILD_SECONDS)
        if status != 0:
            raise Broken(f"{work / 'build.log'}: build failed (exit {status})")
    for number, plusargs in enumerate(bench.runs):
        log = work / f"{mode}_{number}.log"
        if mode == "verilate":
            command = ["bash", str(BENCH_TOOL), "run", str(work / "verilate"), bench.top]
        else:
            command = ["bash", str(BENCH_TOOL), "sim", bench.top, str(files)]
        status, text = call(command + plusargs.split(), log, RUN_SECONDS)
        results.append((plusargs, verdict(log, status, text), text))
    return results


def job(out, bench_name, mutant, mode):
    bench = BENCHES[bench_name]
    work = out / (slug(mutant["name"]) if mutant else f"unmutated_{bench_name}") / mode
    files = prepare(work, bench, mutant)
    return run_bench(work, bench, files, mode)


def main():
    parser = argparse.ArgumentParser(
        description="Run unit testbenches on mutated copies of the RTL.",
        epilog="A mutant is caught when its bench ends with BENCH FAIL and prints the mutant's expected "
               "text in both simulator modes, and the unmutated RTL never prints it. Exit 0 when every "
               "mutant is caught, 1 when one is not, 2 when a bench cannot be built, run or read or an "
               "edit does not apply exactly once.")
    parser.add_argument("--table", type=Path, default=ROOT / "tests/cases/unit_mutants/mutants.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "build/unit_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    try:
        mutants = load_table(options.table)
        if not BENCH_TOOL.is_file():
            raise Broken(f"no {BENCH_TOOL}")
    except Broken as error:
        print(f"{error}\nUNIT MUTANTS BROKEN")
        return 2

    options.out.mkdir(parents=True, exist_ok=True)
    benches = sorted({mutant["bench"] for mutant in mutants})
    tasks = [(bench, None, mode) for bench in benches for mode in MODES]
    tasks += [(mutant["bench"], mutant, mode) for mutant in mutants for mode in MODES]
    outcomes = {}
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(job, options.out, *task) for task in tasks]
        for (bench, mutant, mode), future in zip(tasks, futures):
            try:
                outcome = future.result()
            except Broken as error:
                outcome = str(error)
            outcomes[(bench, mutant["name"] if mutant else None, mode)] = outcome

    # unmutated runs first: a mutant's verdict needs them
    broken = 0
    for bench in benches:
        for mode in MODES:
            outcome = outcomes[(bench, None, mode)]
            if isinstance(outcome, str):
                print(f"unmutated {bench}, {mode}: BROKEN, {outcome}")
                broken += 1
                continue
            for plusargs, result, _ in outcome:
                print(f"unmutated {bench}, {mode} {plusargs}: BENCH {result}")

    failed = 0
    for mutant in mutants:
        print(f"{mutant['name']}: {mutant['description']}")
        state = "caught"
        for mode in MODES:
            outcome = outcomes[(mutant["bench"], mutant["name"], mode)]
            reference = outcomes[(mutant["bench"], None, mode)]
            if isinstance(outcome, str) or isinstance(reference, str):
                if isinstance(outcome, str):
                    print(f"  {mode}: BROKEN, {outcome}")
                state = "BROKEN"
                continue
            hits = []
            for plusargs, result, text in outcome:
                lines = [line for line in text.splitlines() if mutant["expect"] in line]
                hits.append(result == "FAIL" and bool(lines))
                shown = lines[0].strip() if lines else "no line with the expected text"
                print(f"  {mode} {plusargs}: BENCH {result}, {shown}")
            for plusargs, _, text in reference:
                if mutant["expect"] in text:
                    print(f"  the unmutated RTL prints '{mutant['expect']}' ({mode} {plusargs})")
                    hits = [False]
            if not any(hits) and state == "caught":
                state = "NOT CAUGHT"
        print(f"  {state}" if state == "BROKEN" else f"  {state} by '{mutant['expect']}'")
        broken += state == "BROKEN"
        failed += state != "caught"

    print(f"{len(mutants) - failed} passed, {failed} failed")
    if broken:
        print("UNIT MUTANTS BROKEN")
        return 2
    print("UNIT MUTANTS PASS" if failed == 0 else "UNIT MUTANTS FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
