#!/usr/bin/env python3
"""Judges a run of eco/cpnc_gate_release_tb.sv by its table of rules.

A rule that fails passes the judgement only while a row of signoff/pending under the key
gate_release names it ("rule NAME of make gate-release"), and such a row must name only rules
that still fail. With --no-allowance the rows are not read, and every failure fails.
Exits 0 on PASS or OPEN (every failure listed), 1 otherwise."""

import argparse
import pathlib
import re
import sys

KEY = "gate_release"
RULE_LINE = re.compile(r"^RULE (\S+) checks (\d+) failures (\d+)$")
RUN_LINE = re.compile(r"^run: case \S+, (\d+) trials,")
TRIAL_LINE = re.compile(r"^trial (\d+): ")


def read_log(log):
    rules = {}
    verdict = None
    announced = None
    trials = set()
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        match = RULE_LINE.match(line)
        if match:
            rules[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = RUN_LINE.match(line)
        if match:
            announced = int(match.group(1))
            continue
        match = TRIAL_LINE.match(line)
        if match:
            trials.add(int(match.group(1)))
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
    return rules, verdict, announced, trials


def listed_rules(pending):
    listed = set()
    if not pending.exists():
        return listed
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0] == KEY:
            listed.update(re.findall(r"\brule (\w+) of make gate-release\b", fields[1]))
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=pathlib.Path, help="the simulator's log of the run")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--no-allowance", action="store_true",
                        help="fail every failing rule, whatever the pending list holds")
    parser.add_argument("--label", default="gate release", help="the name that starts each line")
    args = parser.parse_args()
    label = args.label

    if not args.log.exists():
        print(f"{label}: no log at {args.log}")
        return 1
    rules, verdict, announced, trials = read_log(args.log)
    if not rules or verdict is None or announced is None:
        print(f"{label}: the run did not finish (simulator status {args.status}), see {args.log}")
        return 1
    if args.status not in (0, 1) or (args.status == 0) != (verdict == "BENCH PASS"):
        print(f"{label}: simulator status {args.status} does not match '{verdict}', see {args.log}")
        return 1
    if trials != set(range(announced)):
        print(f"{label}: the run announced {announced} trials and reported {len(trials)}, see {args.log}")
        return 1

    listed = set() if args.no_allowance else listed_rules(args.pending)
    problems = []
    for name, (checks, failures) in rules.items():
        if checks == 0:
            state = "FAIL (never checked)"
            problems.append(name)
        elif failures == 0:
            state = "pass"
            if name in listed:
                state = f"FAIL (passes, but {args.pending} still lists it)"
                problems.append(name)
        elif name in listed:
            state = f"listed miss ({args.pending})"
        else:
            state = "FAIL"
            problems.append(name)
        print(f"{label}: rule {name}: {failures} failures in {checks} checks: {state}")
    for name in sorted(listed - set(rules)):
        print(f"{label}: rule {name}: listed in {args.pending}, but the run has no such rule: FAIL")
        problems.append(name)

    print(f"{label}: {announced} trials")
    if problems:
        print(f"{label}: FAIL ({', '.join(problems)})")
        return 1
    missed = [name for name, (checks, failures) in rules.items() if failures]
    if missed:
        print(f"{label}: OPEN, every failure is listed in {args.pending} ({', '.join(missed)})")
    else:
        print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
