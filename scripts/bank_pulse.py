#!/usr/bin/env python3
"""Judges the runs of eco/cpnc_bank_pulse_tb.sv, one log and one exit status a bank clock phase.

Every phase named must have a log PHASE.log and a status PHASE.status in the folder, with its
run line, reference latency, every trial it announced, every rule and a verdict. A missing or
unparsed log, an exit status other than 0 or 1 (a crash, or 124 from the time limit) or a
verdict that the status contradicts is a broken run, and so is a run of the delay model whose
log does not give the delays named with --delays. Exits 0 when every rule passes at every phase,
1 when a rule fails, 2 when a run is broken. With --pending a failing judgement exits 0 as OPEN
while the list has a row under bank_pulse, and a passing one exits 1 while it still has one. With
--must-fail RULE it exits 0 only when that rule fails, and 1 when it passes."""

import argparse
import pathlib
import re
import sys

RULES = ("once", "order", "word", "latency", "slip", "loss", "first", "known")
RUN_LINE = re.compile(r"^run: phase (\d+) ps, (\d+) trials,")
REFERENCE_LINE = re.compile(r"^reference: phase (\d+) ps, latency (-?\d+) to (-?\d+) cycles after power-up, "
                            r"(-?\d+) to (-?\d+) after a long bank reset$")
TRIAL_LINE = re.compile(r"^trial (\d+): phase (\d+) ps, width (\d+) ps, offset ([\d.]+) ps, .*: (pass|FAIL \(([a-z ]+)\))$")
DELAY_LINE = re.compile(r"^delay model: (reset|Gray) path (-?[\d.]+) ps$")
RULE_LINE = re.compile(r"^RULE (\w+) checks (\d+) failures (\d+) trials (\d+)$")
MISS_LINE = re.compile(r"cycle (\d+), trial (-?\d+): (\w+): (.*)$")
MISSES_SHOWN = 3


def read_run(folder, phase, delays):
    """The parsed run of one phase, or a string that says why it is broken."""
    log = folder / f"{phase}.log"
    status_file = folder / f"{phase}.status"
    if not log.exists() or not status_file.exists():
        return f"no log or status at {log}"
    try:
        status = int(status_file.read_text().strip())
    except ValueError:
        return f"no exit status in {status_file}"
    run = {"announced": None, "reference": None, "trials": {}, "rules": {}, "verdict": None, "misses": [], "delays": {}}
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        match = RUN_LINE.match(line)
        if match:
            run["phase"] = int(match.group(1))
            run["announced"] = int(match.group(2))
            continue
        match = REFERENCE_LINE.match(line)
        if match:
            run["reference"] = tuple(int(value) for value in match.groups()[1:])
            continue
        match = DELAY_LINE.match(line)
        if match:
            run["delays"][match.group(1)] = float(match.group(2))
            continue
        match = TRIAL_LINE.match(line)
        if match:
            failed = match.group(6).split() if match.group(6) else []
            run["trials"][int(match.group(1))] = (int(match.group(3)), failed)
            continue
        match = RULE_LINE.match(line)
        if match:
            run["rules"][match.group(1)] = tuple(int(value) for value in match.groups()[1:])
            continue
        if line in ("BENCH PASS", "BENCH FAIL"):
            run["verdict"] = line
            continue
        match = MISS_LINE.search(line)
        if match and "error" in line.lower():
            run["misses"].append((match.group(3), f"cycle {match.group(1)}, trial {match.group(2)}: {match.group(4)}"))
    if status not in (0, 1):
        return f"exit status {status} (a crash, or the time limit), see {log}"
    if run["verdict"] is None or run["announced"] is None or run["reference"] is None:
        return f"the run did not finish, see {log}"
    if status == 1 and run["verdict"] == "BENCH PASS":
        return f"exit status 1 with BENCH PASS, see {log}"
    if run.get("phase") != phase:
        return f"the log is of phase {run.get('phase')} ps, see {log}"
    if delays is not None and run["delays"] != delays:
        return f"delays {run['delays']} in the log, {delays} named, see {log}"
    if set(run["trials"]) != set(range(run["announced"])):
        return f"{run['announced']} trials announced, {len(run['trials'])} reported, see {log}"
    if set(run["rules"]) != set(RULES):
        return f"rules {sorted(run['rules'])} reported, {list(RULES)} expected, see {log}"
    failures = sum(failures for _, failures, _ in run["rules"].values())
    if (failures == 0) != (run["verdict"] == "BENCH PASS"):
        return f"{failures} failures with {run['verdict']}, see {log}"
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path, help="the folder of PHASE.log and PHASE.status")
    parser.add_argument("--phases", required=True, help="the bank clock phases run, in ps")
    parser.add_argument("--label", default="bank pulse", help="the name that starts each line")
    parser.add_argument("--pending", type=pathlib.Path,
                        help="a failing judgement passes as OPEN while this list has a row under bank_pulse")
    parser.add_argument("--delays", help="the delay model's reset path and Gray path in ps, which every log must give")
    parser.add_argument("--must-fail", choices=RULES, help="the judgement passes only if this rule fails")
    args = parser.parse_args()
    label = args.label
    phases = [int(phase) for phase in args.phases.split()]
    if not phases:
        print(f"{label}: no phase named")
        return 2
    delays = None
    if args.delays is not None:
        values = [float(value) for value in args.delays.split()]
        if len(values) != 2:
            print(f"{label}: --delays takes the reset path and the Gray path")
            return 2
        delays = {"reset": values[0], "Gray": values[1]}

    runs = {}
    broken = []
    for phase in phases:
        run = read_run(args.folder, phase, delays)
        if isinstance(run, str):
            print(f"{label}: phase {phase} ps: {run}: BROKEN")
            broken.append(phase)
        else:
            runs[phase] = run

    # latency and failing trials by phase
    for phase, run in runs.items():
        power_min, power_max, reset_min, reset_max = run["reference"]
        latency = f"{power_min}" if power_min == power_max == reset_min == reset_max else \
            f"{power_min} to {power_max} after power-up, {reset_min} to {reset_max} after a long bank reset"
        failing = sum(1 for _, failed in run["trials"].values() if failed)
        print(f"{label}: phase {phase} ps: latency {latency} cycles, {failing} of {run['announced']} trials fail")

    # failing trials by width, over every phase
    widths = {}
    for run in runs.values():
        for width, failed in run["trials"].values():
            total, failing = widths.get(width, (0, 0))
            widths[width] = (total + 1, failing + (1 if failed else 0))
    for width in sorted(widths):
        total, failing = widths[width]
        print(f"{label}: width {width} ps: {failing} of {total} trials fail")

    # rules, with the first misses of the first phase that misses
    failed_rules = []
    for name in RULES:
        checks = sum(run["rules"][name][0] for run in runs.values())
        failures = sum(run["rules"][name][1] for run in runs.values())
        trials = sum(run["rules"][name][2] for run in runs.values())
        total = sum(run["announced"] for run in runs.values())
        state = "pass"
        if checks == 0:
            state = "FAIL (never checked)"
        elif failures:
            state = "FAIL"
        if state != "pass":
            failed_rules.append(name)
        print(f"{label}: rule {name}: {failures} failures in {checks} checks, {trials} of {total} trials: {state}")
        for phase, run in runs.items():
            misses = [text for rule, text in run["misses"] if rule == name]
            if misses:
                for text in misses[:MISSES_SHOWN]:
                    print(f"{label}:   phase {phase} ps, {text}")
                break

    if broken:
        print(f"{label}: BROKEN (phases {' '.join(str(phase) for phase in broken)} ps)")
        return 2
    if args.must_fail:
        if args.must_fail in failed_rules:
            print(f"{label}: rule {args.must_fail} fails, as it must ({', '.join(failed_rules)})")
            return 0
        print(f"{label}: FAIL, rule {args.must_fail} passes where it must fail")
        return 1
    if failed_rules:
        if args.pending and any(line.split()[:1] == ["bank_pulse"] for line in args.pending.read_text().splitlines()):
            print(f"{label}: OPEN, listed in {args.pending} under bank_pulse ({', '.join(failed_rules)})")
            return 0
        print(f"{label}: FAIL ({', '.join(failed_rules)})")
        return 1
    if args.pending and any(line.split()[:1] == ["bank_pulse"] for line in args.pending.read_text().splitlines()):
        print(f"{label}: FAIL, every rule passes but {args.pending} still lists bank_pulse")
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
