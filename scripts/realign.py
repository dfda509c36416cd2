#!/usr/bin/env python3
"""Judges one run of the top testbench's realign run by its log and the simulator's exit status.

The log must announce its trials, report each of them and every rule, count the trials that fail
and the errors outside the rules, and end with a verdict that these counts agree with. A missing or
unparsed log, an exit status other than 0 or 1 (a crash, or 124 from the time limit) or a
contradiction makes the run broken. Exits 0 when every rule passes, 1 when a rule fails, 2 when the
run is broken. With --pending a failing run exits 0 as OPEN while the list has a row under realign
that names every failing rule and no passing one. With --must-fail and --must-pass it exits 0 only
when each rule named fails, or passes, as given; --others-pass makes every rule not named by
--must-fail a rule that must pass."""

import argparse
import pathlib
import re
import sys

KEY = "realign"
RULES = ("write_before", "write_invalid", "write_status", "write_align", "reset_before", "reset_invalid",
         "reset_status", "recover", "fresh", "placement")
RUN_LINE = re.compile(r"^run: realign, (\d+) trials, bank phase ([\d.]+) ns$")
TRIAL_LINE = re.compile(r"^trial (\d+): .*: (pass|FAIL \(([a-z_ ]+)\))$")
RULE_LINE = re.compile(r"^RULE (\w+) checks (\d+) failures (\d+) trials (\d+)$")
COUNT_LINE = re.compile(r"^realign: (\d+) of (\d+) trials fail, (\d+) errors outside the rules$")
MISS_LINE = re.compile(r"^miss: cycle \d+, trial \d+: (\w+): ")


def read_run(log, status):
    """The parsed run, or a string that says why it is broken."""
    if not log.exists():
        return f"no log at {log}"
    run = {"announced": None, "phase": None, "trials": {}, "rules": {}, "count": None, "verdict": None,
           "misses": []}
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        match = RUN_LINE.match(line)
        if match:
            run["announced"] = int(match.group(1))
            run["phase"] = float(match.group(2))
            continue
        match = TRIAL_LINE.match(line)
        if match:
            run["trials"][int(match.group(1))] = match.group(3).split() if match.group(3) else []
            continue
        match = RULE_LINE.match(line)
        if match:
            run["rules"][match.group(1)] = tuple(int(value) for value in match.groups()[1:])
            continue
        match = COUNT_LINE.match(line)
        if match:
            run["count"] = tuple(int(value) for value in match.groups())
            continue
        match = MISS_LINE.match(line)
        if match:
            run["misses"].append((match.group(1), line))
            continue
        if line in ("BENCH PASS", "BENCH FAIL"):
            run["verdict"] = line

    if status not in (0, 1):
        return f"simulator exit status {status} (a crash, or the time limit), see {log}"
    if run["announced"] is None or run["count"] is None or run["verdict"] is None:
        return f"the run did not finish, see {log}"
    if set(run["trials"]) != set(range(run["announced"])):
        return f"{run['announced']} trials announced, {len(run['trials'])} reported, see {log}"
    if set(run["rules"]) != set(RULES):
        return f"rules {sorted(run['rules'])} reported, {list(RULES)} expected, see {log}"
    for name, (_, failures, trials) in run["rules"].items():
        listed = sum(1 for failed in run["trials"].values() if name in failed)
        if listed != trials or (failures == 0) != (trials == 0):
            return f"rule {name} counts {failures} failures in {trials} trials, {listed} trial lines name it, see {log}"
    failing, total, outside = run["count"]
    if total != run["announced"] or failing != sum(1 for failed in run["trials"].values() if failed):
        return f"the count line gives {failing} of {total} trials, the trial lines disagree, see {log}"
    if (failing == 0 and outside == 0) != (run["verdict"] == "BENCH PASS") or (status == 0) != (run["verdict"] == "BENCH PASS"):
        return f"{run['verdict']} with exit status {status}, {failing} failing trials and {outside} other errors, see {log}"
    return run


def listed_rules(pending):
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0] == KEY:
            return {name for name in RULES if re.search(rf"\b{name}\b", fields[1])}
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=pathlib.Path, help="the simulator's log of the run")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--pending", type=pathlib.Path, help="a failing run passes as OPEN while this list has a realign row")
    parser.add_argument("--must-fail", action="append", default=[], choices=RULES, help="a rule that must fail")
    parser.add_argument("--must-pass", action="append", default=[], choices=RULES, help="a rule that must pass")
    parser.add_argument("--others-pass", action="store_true", help="every rule not given as --must-fail must pass")
    parser.add_argument("--label", default="realign", help="the name that starts each line")
    args = parser.parse_args()
    label = args.label

    run = read_run(args.log, args.status)
    if isinstance(run, str):
        print(f"{label}: {run}: BROKEN")
        return 2

    failing, total, outside = run["count"]
    print(f"{label}: {failing} of {total} trials fail at a bank phase of {run['phase']:.3f} ns")
    failed_rules = []
    for name in RULES:
        checks, failures, trials = run["rules"][name]
        state = "pass"
        if checks == 0:
            state = "FAIL (never checked)"
        elif failures:
            state = "FAIL"
        if state != "pass":
            failed_rules.append(name)
        print(f"{label}: rule {name}: {failures} failures in {checks} checks, {trials} of {total} trials: {state}")
        for rule, line in run["misses"]:
            if rule == name:
                print(f"{label}:   {line}")
    if outside:
        print(f"{label}: {outside} errors of the bench outside the rules, see {args.log}")

    if args.others_pass:
        args.must_pass = [name for name in RULES if name not in args.must_fail]
    if args.must_fail or args.must_pass:
        wrong = [name for name in args.must_fail if name not in failed_rules]
        wrong += [name for name in args.must_pass if name in failed_rules]
        if wrong or outside:
            print(f"{label}: FAIL, {'rules ' + ', '.join(wrong) + ' do not fail or pass as they must' if wrong else 'the bench has other errors'}")
            return 1
        print(f"{label}: rules {', '.join(args.must_fail)} fail and {', '.join(args.must_pass) or 'no others'} pass, as they must")
        return 0

    listed = listed_rules(args.pending) if args.pending else None
    if listed is not None:
        if not failed_rules:
            print(f"{label}: FAIL, every rule passes but {args.pending} still lists {KEY}")
            return 1
        if outside or set(failed_rules) != listed:
            print(f"{label}: FAIL ({', '.join(failed_rules)}), the {KEY} row of {args.pending} lists "
                  f"{', '.join(sorted(listed)) or 'no rule'}{', and the bench has other errors' if outside else ''}")
            return 1
        print(f"{label}: OPEN, listed in {args.pending} under {KEY} ({', '.join(failed_rules)})")
        return 0
    if failed_rules or outside:
        print(f"{label}: FAIL ({', '.join(failed_rules) or 'errors outside the rules'})")
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
