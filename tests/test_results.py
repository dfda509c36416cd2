import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests/cases/results/good"


def generate(build, document):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/results.py"), "--build", str(build),
                             "--document", str(document)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def work(tmp_path):
    build = tmp_path / "build"
    shutil.copytree(CASE, build)
    document = tmp_path / "results.rst"
    shutil.copy(ROOT / "doc/results.rst", document)
    return build, document


def edit_json(path, change):
    record = json.loads(path.read_text())
    change(record)
    path.write_text(json.dumps(record))


def test_good_inputs_fill_every_table(work):
    build, document = work
    status, output = generate(build, document)
    assert status == 0, output
    text = document.read_text()
    assert "commit abc1234" in text
    assert "   * - ``u_bank3``\n     - 123.5\n     - 5.5\n     - 61.8\n     - 2.8\n     - pass" in text
    assert "2.40% (15.1 mV at ``u_deskew.u_sram1.u_macro``, estimate)" in text
    assert "2.70% (estimate)" in text
    assert "     - 23\n" in text
    assert "12.5%" in text
    assert "Phase sweep (``make phase-sweep``, RTL, abc1234)" in text
    assert "     - 23 (from 22)\n     - pass" in text
    assert "3 of 3 pass" in text


def set_gray_delay(record):
    record["figures"][16]["value"] = "n/a ps"


def drop_deskew_run(record):
    record["checks"]["bench"]["items"] = []


def another_commit(record):
    record["commit"] = "1234567"


def dirty_sweep(record):
    record["uncommitted_changes"] = True


def failed_slide(record):
    record["deskew_runs"][-1]["verdict"] = "fail"


def test_a_failed_sweep_run_reads_fail(work):
    build, document = work
    edit_json(build / "phase_sweep/summary.json", failed_slide)
    status, output = generate(build, document)
    assert status == 0, output
    assert "1 of 2 pass\n     - FAIL" in document.read_text()


@pytest.mark.parametrize("path, change, message", [
    ("phase_sweep/summary.json", dirty_sweep, "with uncommitted changes"),
    ("checks/results/clocks-cpnc.json", set_gray_delay, "is not a figure in ps"),
    ("checks/results/power-cpnc.json", another_commit, "while other results name"),
    ("signoff/cpnc/report.json", drop_deskew_run, "no item bench/run/test=deskew"),
])
def test_doctored_inputs_fail_and_leave_the_document(work, path, change, message):
    build, document = work
    before = document.read_bytes()
    edit_json(build / path, change)
    status, output = generate(build, document)
    assert status != 0
    assert message in output, output
    assert document.read_bytes() == before


@pytest.mark.parametrize("path, message", [
    ("signoff/cpnc/ir/VSS.log", "VSS.log"),
    ("signoff/cpnc/bench/run.test=workload.log", "run.test=workload.log"),
    ("checks/results/slvt-cpnc.json", "slvt-cpnc.json"),
    ("phase_sweep/summary.json", "summary.json"),
])
def test_missing_inputs_fail_and_leave_the_document(work, path, message):
    build, document = work
    before = document.read_bytes()
    (build / path).unlink()
    status, output = generate(build, document)
    assert status != 0
    assert message in output, output
    assert document.read_bytes() == before


def test_a_layout_rebuilt_after_signoff_fails(work):
    build, document = work
    (build / "cpnc/final.def").write_text("another layout\n")
    status, output = generate(build, document)
    assert status != 0
    assert "judged another build/cpnc/final.def" in output, output


def test_an_unfinished_drop_analysis_fails(work):
    build, document = work
    log = build / "signoff/cpnc_bank/ir/VDD.log"
    log.write_text(log.read_text().replace("SCRIPT FINISHED\n", ""))
    status, output = generate(build, document)
    assert status != 0
    assert "did not finish" in output, output


def test_a_document_without_its_table_lines_fails(work):
    build, document = work
    document.write_text(document.read_text().replace(".. end power\n", ""))
    status, output = generate(build, document)
    assert status != 0
    assert ".. begin power" in output, output
