"""Running the project's checks from their tests."""

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/checks"


def run(command):
    """Run a check from the project's root without writing results; return (status, output)."""
    environment = dict(os.environ)
    environment.pop("CHECK_RESULTS", None)
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def failed_figures(output):
    return [line for line in output.splitlines() if " = " in line and line.endswith(": FAIL")]
