import pathlib
import subprocess
import sys

from check_runner import CASES, ROOT

GENERATED = (".def", ".lef", ".vcd", ".log", ".rpt", ".sdc")


def test_generated_cases_are_committed(tmp_path):
    """The generator rewrites the committed layouts and traces byte for byte."""
    generated = sorted(path for path in CASES.rglob("*") if path.suffix in GENERATED)
    before = {path: path.read_bytes() for path in generated}
    subprocess.run([sys.executable, str(CASES / "make_check_cases.py")], cwd=ROOT, check=True, capture_output=True)
    after = sorted(path for path in CASES.rglob("*") if path.suffix in GENERATED)
    assert after == generated
    changed = [str(path.relative_to(ROOT)) for path in generated if path.read_bytes() != before[path]]
    for path, text in before.items():
        pathlib.Path(path).write_bytes(text)
    assert not changed, f"regenerate and commit: {changed}"
