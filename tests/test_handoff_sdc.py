import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/handoff_sdc.py"
CASES = ROOT / "tests/cases/handoff"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_lint_passes_plain_constraints():
    status, output = run("lint", CASES / "good.sdc")
    assert status == 0, output
    assert output.strip().endswith("faults: 0: PASS")


def test_lint_fails_the_level_constraints_as_written():
    status, output = run("lint", CASES / "bad.sdc")
    assert status == 1, output
    assert output.strip().endswith("FAIL")
    for fault in ["line 1: 'set' is not an SDC command",
                  "line 1: reads the environment or a namespace",
                  "line 3: reads a Tcl variable",
                  "line 4: unbalanced braces",
                  "line 7: names a path of this machine",
                  "line 7: 'source' is not an SDC command",
                  "line 8: '[at_mean_arrival' is not an SDC command",
                  "line 9: names a path of this machine"]:
        assert fault in output


def test_lint_cannot_pass_an_empty_file(tmp_path):
    empty = tmp_path / "empty.sdc"
    empty.write_text("# nothing\n")
    status, output = run("lint", empty)
    assert status != 0
    assert "cannot run" in output


def test_port_constraints_drop_inner_pins(tmp_path):
    ports = tmp_path / "ports.sdc"
    status, output = run("ports", CASES / "good.sdc", "-o", ports)
    assert status == 0, output
    text = ports.read_text()
    assert "get_pins" not in text
    assert "current_design" not in text
    assert "-max -add_delay [get_ports {cor_data[0]}]" in text
    assert "set_max_delay -ignore_clock_latency     -from [get_ports {bank_rst_n}] 450.0000" in text


def test_readback_fails_on_a_different_slack(tmp_path):
    original = tmp_path / "original.txt"
    written = tmp_path / "written.txt"
    original.write_text("setup_worst 29.5878\nhold_worst 19.3347\nsetup_total 0\nhold_total 0\n")
    written.write_text("setup_worst 29.3878\nhold_worst 19.3347\nsetup_total 0\nhold_total 0\n")
    status, output = run("readback", CASES / "good.sdc", "--original", original, "--written", written,
                         "-o", tmp_path / "report.txt")
    assert status == 1, output
    assert "largest difference: 0.2000 ps" in output


def test_readback_cannot_pass_an_untimed_design(tmp_path):
    original = tmp_path / "original.txt"
    original.write_text("setup_worst 1.0000000190432691e+42\nhold_worst 19.3\nsetup_total 0\nhold_total 0\n")
    status, output = run("readback", CASES / "good.sdc", "--original", original, "--written", original,
                         "-o", tmp_path / "report.txt")
    assert status != 0
    assert "no timing result" in output
