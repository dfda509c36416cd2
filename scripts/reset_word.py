#!/usr/bin/env python3
"""Judges a run of tb/cpnc_reset_word_tb.sv by its table of rules.

A rule that fails passes the judgement only while a row of signoff/pending under the key
reset_word names it ("rule NAME of make reset-word"), and such a row must name only rules that
still fail. With --no-pending every rule must pass, whatever signoff/pending lists.
Exits 0 on PASS or OPEN (every failure listed), 1 otherwise."""

import argparse
import pathlib
import re
import sys

KEY = "reset_word"
RULE_LINE = re.compile(r"^RULE (\S+) checks (\d+) failures (\d+)$")


def read_rules(log):
    rules = {}
    verdict = None
    for line in log.read_text(errors="replace").splitlines():
        match = RULE_LINE.match(line.strip())
        if match:
            rules[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()
    return rules, verdict


def listed_rules(pending):
    listed = set()
    if not pending.exists():
        return listed
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0] == KEY:
            listed.update(re.findall(r"\brule (\w+) of make reset-word\b", fields[1]))
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=pathlib.Path, help="the simulator's log of the run")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--no-pending", action="store_true",
                        help="judge without the rows of signoff/pending, for a design that must pass every rule")
    args = parser.parse_args()

    if not args.log.exists():
        print(f"reset word: no log at {args.log}")
        return 1
    rules, verdict = read_rules(args.log)
    if not rules or verdict is None:
        print(f"reset word: the run did not finish (simulator status {args.status}), see {args.log}")
        return 1
    if args.status not in (0, 1) or (args.status == 0) != (verdict == "BENCH PASS"):
        print(f"reset word: simulator status {args.status} does not match '{verdict}', see {args.log}")
        return 1

    listed = set() if args.no_pending else listed_rules(args.pending)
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
        print(f"reset word: rule {name}: {failures} failures in {checks} checks: {state}")
    for name in sorted(listed - set(rules)):
        print(f"reset word: rule {name}: listed in {args.pending}, but the run has no such rule: FAIL")
        problems.append(name)

    if problems:
        print(f"reset word: FAIL ({', '.join(problems)})")
        return 1
    missed = [name for name, (checks, failures) in rules.items() if failures]
    if missed:
        print(f"reset word: OPEN, every failure is listed in {args.pending} ({', '.join(missed)})")
    else:
        print("reset word: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
