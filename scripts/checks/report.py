"""Figures of one check: printed one a line with their limits, and kept for the run record."""

import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]


def commit():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no",
                                  "--", "rtl", "flow", "constraints", "scripts/checks", "tests", "tools", "mk"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if changes else "")


class Report:
    def __init__(self, check, level, inputs, results=None, announce=True):
        self.check = check
        self.level = level
        self.inputs = [str(path) for path in inputs]
        self.results = results if results is not None else os.environ.get("CHECK_RESULTS", "")
        self.figures = []
        self.notes = []
        self.error = None
        if announce:
            print(f"{check} {level}: reads {', '.join(self.inputs)}")

    def figure(self, name, value, limit, passed, unit=""):
        """One measured figure against its limit. passed is None for a figure that this input
        cannot show yet, which is printed and recorded as not judged."""
        text = f"{value:.1f}" if isinstance(value, float) else str(value)
        if passed is None:
            verdict = "not judged"
        else:
            verdict = "pass" if passed else "FAIL"
        self.figures.append({"figure": name, "value": text + unit, "limit": limit, "verdict": verdict})
        print(f"{self.check} {self.level}: {name} = {text}{unit}, limit {limit}: {verdict}")
        return passed

    def note(self, text):
        self.notes.append(text)
        print(f"{self.check} {self.level}: note: {text}")

    def fail(self, message):
        """The check cannot judge: a missing or unreadable input, or a failed tool."""
        self.error = message
        print(f"{self.check} {self.level}: cannot run: {message}")
        return self.finish()

    def passed(self):
        judged = [item for item in self.figures if item["verdict"] != "not judged"]
        return self.error is None and bool(judged) and all(item["verdict"] == "pass" for item in judged)

    def finish(self):
        if self.error is None and not any(item["verdict"] != "not judged" for item in self.figures):
            self.error = "no figure was measured"
            print(f"{self.check} {self.level}: cannot run: {self.error}")
        verdict = "PASS" if self.passed() else "FAIL"
        if self.results:
            folder = pathlib.Path(self.results)
            folder.mkdir(parents=True, exist_ok=True)
            record = {
                "check": self.check, "level": self.level, "inputs": self.inputs, "commit": commit(),
                "time": time.strftime("%Y-%m-%d %H:%M"), "figures": self.figures, "notes": self.notes,
                "error": self.error, "verdict": verdict,
            }
            (folder / f"{self.check}-{self.level}.json").write_text(json.dumps(record, indent=1) + "\n")
        print(f"{self.check} {self.level}: {verdict}")
        sys.stdout.flush()
        return 0 if verdict == "PASS" else 1
