#!/usr/bin/env python3
"""Rewrite the generated tables of doc/results.rst from the project checks' results and the
reports of sign-off's last whole run, both in build/."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]
BANKS = 4
RAILS = ("VDD", "VSS")
CORNERS = ("SS", "FF")

# the specification's per-rail limit over both levels, which the limits files share out
TOTAL_DROP_PCT = 3.0

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
USED_CHECKS = ("clocks-cpnc", "power-cpnc", "floorplan-cpnc_bank", "floorplan-cpnc", "slvt-cpnc_bank", "slvt-cpnc")
TABLES = ("runs", "gray", "deskew", "latency", "sweep", "power", "targets")


class Missing(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}") from error


def read_json(path):
    try:
        return json.loads(read_text(path))
    except ValueError as error:
        raise Missing(f"{path}: not JSON ({error})") from error


def field(record, path, *keys):
    value = record
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Missing(f"{path}: no {'.'.join(keys)}")
        value = value[key]
    return value


def number(text, unit, where):
    match = re.fullmatch(rf"\s*({NUMBER})\s*{re.escape(unit)}\s*", str(text))
    if not match:
        raise Missing(f"{where}: '{text}' is not a figure in {unit or 'plain numbers'}")
    return float(match.group(1))


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}") from error
    return digest.hexdigest()


class Checks:
    """The project checks' results; every one must name the same clean commit."""

    def __init__(self, folder):
        self.folder = pathlib.Path(folder)
        self.records = {}
        self.commit = None

    def record(self, name):
        if name not in self.records:
            path = self.folder / f"{name}.json"
            record = read_json(path)
            if field(record, path, "error") is not None:
                raise Missing(f"{path}: the check could not run: {record['error']}")
            commit = str(field(record, path, "commit"))
            if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
                raise Missing(f"{path}: commit '{commit}' is not a clean commit")
            if self.commit is None:
                self.commit = commit
            elif commit != self.commit:
                raise Missing(f"{path}: commit {commit}, while other results name {self.commit}")
            self.records[name] = (path, record)
        return self.records[name]

    def figure(self, name, figure, unit):
        """(value, limit, verdict) of one figure."""
        path, record = self.record(name)
        for item in field(record, path, "figures"):
            if item.get("figure") == figure:
                where = f"{path}: {figure}"
                value = number(item.get("value"), unit, where)
                if not item.get("limit") or item.get("verdict") not in ("pass", "FAIL"):
                    raise Missing(f"{where}: no limit or verdict")
                return value, item["limit"], item["verdict"]
        raise Missing(f"{path}: no figure '{figure}'")

    def notes(self, name):
        path, record = self.record(name)
        return field(record, path, "notes")

    def require_extracted(self, name):
        path, _ = self.record(name)
        if not any(note.startswith("basis:") and "extracted parasitics" in note for note in self.notes(name)):
            raise Missing(f"{path}: its figures do not rest on the extracted layout")


class Signoff:
    """One level's last whole sign-off run, held to the layout that is in build/ now."""

    def __init__(self, build, level):
        self.level = level
        self.folder = pathlib.Path(build) / "signoff" / level
        self.path = self.folder / "report.json"
        self.report = read_json(self.path)
        if field(self.report, self.path, "name") != level:
            raise Missing(f"{self.path}: a report of {self.report['name']}, not {level}")
        if field(self.report, self.path, "not_run"):
            raise Missing(f"{self.path}: not a whole run, {', '.join(self.report['not_run'])} not run")
        self.verdict = field(self.report, self.path, "verdict")

        # the report names no commit, so it is tied to the layout whose checks name one
        layout = f"build/{level}/final.def"
        recorded = field(self.report, self.path, "inputs", layout)
        if sha256(pathlib.Path(build) / level / "final.def") != recorded:
            raise Missing(f"{self.path}: judged another {layout} than the one in build/; "
                          "run make signoff again")

    def figure(self, name):
        value = field(self.report, self.path, "figures", name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Missing(f"{self.path}: figure {name} is not a number")
        return value

    def item(self, check, name):
        for item in field(self.report, self.path, "checks", check, "items"):
            if item.get("name") == name:
                return item
        raise Missing(f"{self.path}: no item {check}/{name}")

    def drop(self, rail):
        """(percent, millivolts, place, verdict) of one rail from sign-off's ir log."""
        path = self.folder / "ir" / f"{rail}.log"
        text = read_text(path)
        percent = re.search(rf"^Percentage drop\s*:\s*({NUMBER})\s*%", text, flags=re.M)
        volts = re.search(rf"^Worstcase IR drop\s*:\s*({NUMBER})\s*V", text, flags=re.M)
        if not percent or not volts or "SCRIPT FINISHED" not in text:
            raise Missing(f"{path}: no drop, or the analysis did not finish")
        item = self.item("ir", f"drop/{rail}")
        place = re.search(r" at (\S+) \(", item.get("text", ""))
        if not place or item.get("status") not in ("pass", "fail"):
            raise Missing(f"{self.path}: ir item drop/{rail} is unreadable")
        return float(percent.group(1)), 1e3 * float(volts.group(1)), place.group(1), item["status"]


class BenchRun:
    def __init__(self, path):
        self.path = path
        self.name = path.name[len("run."):-len(".log")]
        text = read_text(path)
        header = re.search(rf"^run (\w+): period ({NUMBER}) ns, bank phases ((?:{NUMBER} ){{{BANKS}}})ns, "
                           rf"drift ({NUMBER}) ns", text, flags=re.M)
        words = re.search(r"^case (\w+): (\d+) words compared, (\d+) excused by resets$", text, flags=re.M)
        cycles = re.search(rf"^SIGNOFF clock core_clk {NUMBER} (\d+)$", text, flags=re.M)
        if not header or not words or not cycles:
            raise Missing(f"{path}: no run line, word count or core clock count")
        self.verdict = "pass" if re.search(r"^BENCH PASS$", text, flags=re.M) else "FAIL"
        self.phases = [round(1e3 * float(value)) for value in header.group(3).split()]
        self.drift = round(1e3 * float(header.group(4)))
        self.case = words.group(1)
        self.compared = int(words.group(2))
        self.excused = int(words.group(3))
        self.cycles = int(cycles.group(1))
        self.figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, flags=re.M)}


def limits(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{path}: {error}") from error


def goal(level, figure):
    for entry in limits(level).get("goal", []):
        if entry.get("figure") == figure:
            return entry
    raise Missing(f"signoff/{level}.limits.toml: no goal for {figure}")


def deskew_skews():
    path = ROOT / "tests" / "cases" / "deskew" / "params.hex"
    lines = read_text(path).split()
    try:
        return [int(value, 16) for value in lines[1:1 + BANKS]]
    except (ValueError, IndexError) as error:
        raise Missing(f"{path}: no skews ({error})") from error


def rows(header, body, widths=None, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines


def verdict(passed):
    return "pass" if passed else "FAIL"


def runs_table(checks, levels):
    body = []
    for level, signoff in levels.items():
        if signoff.verdict not in ("PASS", "OPEN", "FAIL"):
            raise Missing(f"{signoff.path}: verdict {signoff.verdict}")
        run_checks = field(signoff.report, signoff.path, "checks")
        passed = [name for name, check in run_checks.items() if check.get("status") == "pass"]
        missed = sorted(name for name, check in run_checks.items() if check.get("status") in ("open", "fail"))
        body.append([f"sign-off of ``{level}``", f"``SIGNOFF {signoff.verdict}``", f"{len(passed)} checks",
                     ", ".join(missed) or "none", checks.commit])
    for name in USED_CHECKS:
        path, record = checks.record(name)
        figures = field(record, path, "figures")
        failed = [item["figure"] for item in figures if item.get("verdict") == "FAIL"]
        body.append([f"project check ``{name}``", field(record, path, "verdict"),
                     f"{len(figures) - len(failed)} of {len(figures)} figures", ", ".join(failed) or "none",
                     checks.commit])
    header = ["run", "verdict", "passed", "open or failed", "commit"]
    return rows(header, body, widths=(26, 16, 16, 28, 14), title="Runs behind these results")


def gray_table(checks):
    checks.require_extracted("clocks-cpnc")
    body = []
    for bank in range(BANKS):
        row = [f"``u_bank{bank}``"]
        verdicts = []
        for corner in CORNERS:
            for figure, unit_limit in (("(3 bits) delay", "at most 600 ps"), ("bit-to-bit spread", "at most 200 ps")):
                value, limit, passed = checks.figure("clocks-cpnc", f"u_bank{bank} Gray pointer {figure} at {corner}", "ps")
                if limit != unit_limit:
                    raise Missing(f"clocks-cpnc: the Gray pointer limit is {limit}, not {unit_limit}")
                row.append(f"{value:.1f}")
                verdicts.append(passed)
        row.append("FAIL" if "FAIL" in verdicts else "pass")
        body.append(row)
    header = ["bus", "delay at SS (ps)", "spread at SS (ps)", "delay at FF (ps)", "spread at FF (ps)",
              "result (600 ps, 200 ps)"]
    title = f"Gray pointer buses (make checks, check clocks, commit {checks.commit})"
    return rows(header, body, title=title)


def deskew_table(build, top, commit):
    folder = pathlib.Path(build) / "signoff" / "cpnc" / "bench"
    paths = sorted(folder.glob("run.test=deskew*.log"), key=lambda path: (len(path.name), path.name))
    if not paths:
        raise Missing(f"{folder}: no run.test=deskew*.log")
    skews = deskew_skews()
    delays = [max(skews) - skew for skew in skews]
    body = []
    for path in paths:
        run = BenchRun(path)
        if run.case != "deskew" or run.excused != 0:
            raise Missing(f"{path}: case {run.case} with {run.excused} words excused")
        rtl = top.item("bench", f"run/{run.name}")["status"]
        routed = top.item("gatesim", f"final/{run.name}")["status"]
        body.append([
            "``+" + run.name.replace(",", " +") + "``",
            ", ".join(str(phase) for phase in run.phases) + f" (drift {run.drift})",
            f"{run.cycles:,}",
            f"{run.compared:,}",
            verdict(run.verdict == "pass" and rtl == "pass"),
            verdict(routed == "pass"),
        ])
    header = ["run", "bank clock phases (ps)", "core cycles", "words compared", "RTL", "routed netlist"]
    title = (f"Deskew runs, skews {', '.join(str(skew) for skew in skews)} cycles, nominal delays "
             f"{', '.join(str(delay) for delay in delays)} (sign-off bench, {commit})")
    return rows(header, body, title=title)


def latency_table(build, top, commit):
    run = BenchRun(pathlib.Path(build) / "signoff" / "cpnc" / "bench" / "run.test=workload.log")
    if "latency_cycles" not in run.figures or "samples_per_cycle" not in run.figures:
        raise Missing(f"{run.path}: no FIGURE latency_cycles or samples_per_cycle")
    latency = top.figure("bench_latency_cycles")
    spread = (top.figure("bench_min_latency_cycles"), top.figure("bench_max_latency_cycles"))
    if latency != run.figures["latency_cycles"]:
        raise Missing(f"{top.path}: latency {latency} differs from {run.path}")
    latency_goal = goal("cpnc", "bench_latency_cycles")["max"]
    measured = f"{latency:.0f}"
    if spread[0] != spread[1]:
        measured += f" (runs from {spread[0]:.0f} to {spread[1]:.0f})"
    throughput_goal = goal("cpnc", "bench_samples_per_cycle")["min"]
    body = [
        ["latency, bank input to ``eq_data``, less the alignment delay",
         f"at most {latency_goal} cycles", measured,
         verdict(latency <= latency_goal)],
        ["throughput", f"{throughput_goal} samples per cycle", f"{run.figures['samples_per_cycle']}",
         verdict(run.figures["samples_per_cycle"] >= throughput_goal)],
    ]
    title = f"Latency and throughput (sign-off bench ``+test=workload``, {commit})"
    return rows(["figure", "limit", "measured", "result"], body, widths=(46, 18, 24, 12), title=title)


def sweep_table(build):
    path = pathlib.Path(build) / "phase_sweep" / "summary.json"
    summary = read_json(path)
    commit = field(summary, path, "commit")
    if field(summary, path, "uncommitted_changes"):
        raise Missing(f"{path}: the sweep ran on {commit} with uncommitted changes")
    limit = field(summary, path, "limit_cycles")
    worst = field(summary, path, "latency_max_cycles")
    least = field(summary, path, "latency_min_cycles")
    points = field(summary, path, "latency_points")
    coarse = field(summary, path, "latency_coarse_points")
    flips = field(summary, path, "flips")
    failed = field(summary, path, "failed")
    deskew = field(summary, path, "deskew_runs")
    if worst is None or not deskew:
        raise Missing(f"{path}: no latency figure or no deskew run")
    latency_failed = [run for run in failed if "deskew" not in run["log"]]
    static = [run for run in deskew if run["slide_ps"] == 0]
    sliding = [run for run in deskew if run["slide_ps"] != 0]
    orders = sorted({run["case_seed"] for run in static})
    slides = ", ".join(f"{run['slide_ps']:+d}" for run in sliding)
    measured = f"{worst:.0f}" if worst == least else f"{worst:.0f} (from {least:.0f})"
    body = [
        [f"latency at {points} phase points ({coarse} in steps of at most 28 ps, {points - coarse} in 2 ps "
         f"searches round the core clock edge and round {len(flips)} flips)", f"at most {limit} cycles", measured,
         verdict(worst <= limit and not latency_failed)],
        [f"deskew, {len(static)} runs of 40,032 lines at the worst and flip points, bank orders and skews of "
         f"seeds {orders[0]} to {orders[-1]}" if orders else "deskew at the worst and flip points",
         "bit exact, no slip", f"{sum(run['verdict'] == 'pass' for run in static)} of {len(static)} pass",
         verdict(bool(static) and all(run["verdict"] == "pass" for run in static))],
        [f"deskew with every bank clock sliding {slides} ps over the run, across a core clock edge", "bit exact, no slip",
         f"{sum(run['verdict'] == 'pass' for run in sliding)} of {len(sliding)} pass",
         verdict(len(sliding) >= 2 and all(run["verdict"] == "pass" for run in sliding))],
    ]
    title = f"Phase sweep (``make phase-sweep``, RTL, {commit})"
    return rows(["figure", "limit", "measured", "result"], body, widths=(52, 18, 18, 12), title=title)


def power_table(checks):
    checks.require_extracted("power-cpnc")
    pattern = re.compile(rf"^(dark|workload) at (SS|TT) over (\d+) cycles: standard cells ({NUMBER}) mW "
                         rf"\(clock ({NUMBER}) mW\), SRAMs ({NUMBER}) mW$")
    power = {}
    for note in checks.notes("power-cpnc"):
        match = pattern.match(note)
        if match:
            power[match.group(1), match.group(2)] = [float(value) for value in match.group(4, 5, 6)]
    body = []
    for corner in ("SS", "TT"):
        if ("dark", corner) not in power or ("workload", corner) not in power:
            raise Missing(f"power-cpnc: no dark or workload power at {corner}")
        ratio, limit, passed = checks.figure("power-cpnc", f"idle standard-cell power against full load at {corner}", "%")
        if abs(100.0 * power["dark", corner][0] / power["workload", corner][0] - ratio) > 0.1:
            raise Missing(f"power-cpnc: the idle ratio at {corner} does not follow from its powers")
        dark, load = power["dark", corner], power["workload", corner]
        body.append([corner, f"{dark[0]:.2f} ({dark[1]:.2f})", f"{load[0]:.2f} ({load[1]:.2f})",
                     f"{ratio:.1f}%", limit, passed, f"{dark[2]:.2f} and {load[2]:.2f}"])
    header = ["corner", "idle, cells (clock) mW", "full load, cells (clock) mW", "ratio", "limit", "result",
              "SRAMs idle and full load, mW (estimate)"]
    title = f"Idle power (make checks, check power, commit {checks.commit})"
    return rows(header, body, widths=(8, 16, 16, 8, 12, 8, 20), title=title)


def targets_table(checks, levels):
    commit = checks.commit
    body = []
    checks.require_extracted("clocks-cpnc")

    for corner in CORNERS:
        insertion, limit, passed = checks.figure("clocks-cpnc", f"core_clk insertion at {corner}", "ps")
        body.append([f"``core_clk`` insertion at {corner}", limit, f"{insertion:.1f} ps", passed,
                     f"check clocks, {commit}"])
        skew, limit, passed = checks.figure("clocks-cpnc", f"core_clk skew at {corner}", "ps")
        body.append([f"``core_clk`` skew at {corner}", limit, f"{skew:.1f} ps", passed, f"check clocks, {commit}"])

    for corner in CORNERS:
        for figure in ("insertion", "skew"):
            measured = [checks.figure("clocks-cpnc", f"bank_clk{bank} {figure} at {corner}", "ps")
                        for bank in range(BANKS)]
            worst = max(range(BANKS), key=lambda bank: measured[bank][0])
            body.append([f"bank clock {figure} at {corner}, worst of four", measured[worst][1],
                         f"{measured[worst][0]:.1f} ps (``bank_clk{worst}``)",
                         "FAIL" if any(item[2] == "FAIL" for item in measured) else "pass",
                         f"check clocks, {commit}"])

    for level, region in (("cpnc_bank", "partition"), ("cpnc", "top, over the strip")):
        share, limit, passed = checks.figure(f"floorplan-{level}", "utilization", "%")
        body.append([f"utilization, {region}", limit, f"{share:.1f}%", passed, f"check floorplan, {commit}"])

    for name, figure, label in (("slvt-cpnc_bank", "SLVT share of cpnc_bank cells", "partition"),
                                ("slvt-cpnc", "SLVT share of cpnc cells", "top's own cells"),
                                ("slvt-cpnc", "SLVT share of the whole design", "whole design")):
        share, limit, passed = checks.figure(name, figure, "%")
        body.append([f"SLVT share, {label}", limit, f"{share:.1f}%", passed, f"check slvt, {commit}"])

    drops = {}
    for level in ("cpnc_bank", "cpnc"):
        signoff = levels[level]
        limit = limits(level).get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit, (int, float)):
            raise Missing(f"signoff/{level}.limits.toml: no ir_drop_pct")
        for rail in RAILS:
            percent, millivolts, place, status = signoff.drop(rail)
            drops[level, rail] = percent
            estimate = ", estimate" if level == "cpnc" else ""
            body.append([f"static drop {rail}, {'partition' if level == 'cpnc_bank' else 'top'}",
                         f"at most {limit}%", f"{percent:.2f}% ({millivolts:.1f} mV at ``{place}``{estimate})",
                         "pass" if status == "pass" else "FAIL", f"sign-off ir, {level}, {commit}"])
    for rail in RAILS:
        total = drops["cpnc_bank", rail] + drops["cpnc", rail]
        body.append([f"static drop {rail}, both levels added", f"at most {TOTAL_DROP_PCT}%",
                     f"{total:.2f}% (estimate)", verdict(total <= TOTAL_DROP_PCT),
                     f"sign-off ir, both levels, {commit}"])

    return rows(["target", "limit", "measured", "result", "run"], body, widths=(30, 20, 26, 8, 16),
                title="Clocks, utilization, SLVT share and static drop")


def generate(build):
    checks = Checks(pathlib.Path(build) / "checks" / "results")
    for path in sorted(checks.folder.glob("*.json")):
        checks.record(path.stem)
    levels = {level: Signoff(build, level) for level in ("cpnc_bank", "cpnc")}
    tables = {"gray": gray_table(checks), "runs": runs_table(checks, levels)}

    # sign-off's report names no commit; it takes the checks', once it is seen to have judged their layout
    tables["deskew"] = deskew_table(build, levels["cpnc"], checks.commit)
    tables["latency"] = latency_table(build, levels["cpnc"], checks.commit)
    tables["sweep"] = sweep_table(build)
    tables["power"] = power_table(checks)
    tables["targets"] = targets_table(checks, levels)
    return tables


def rewrite(document, tables):
    text = read_text(document)
    for name in TABLES:
        begin = f".. begin {name}, generated by scripts/results.py\n"
        end = f".. end {name}\n"
        head, found, rest = text.partition(begin)
        _, found_end, tail = rest.partition(end)
        if not found or not found_end:
            raise Missing(f"{document}: no '{begin.strip()}' and '{end.strip()}' lines")
        text = head + begin + "\n" + "\n".join(tables[name]) + "\n\n" + end + tail
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build"), help="the build folder to read")
    parser.add_argument("--document", default=str(ROOT / "doc" / "results.rst"))
    args = parser.parse_args()

    try:
        text = rewrite(args.document, generate(args.build))
    except Missing as error:
        print(f"results: {error}; {args.document} is left as it was", file=sys.stderr)
        return 1

    # written whole or not at all
    folder = os.path.dirname(os.path.abspath(args.document))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".tmp") as handle:
        handle.write(text)
    os.replace(handle.name, args.document)
    print(f"results: wrote {args.document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
