import pytest

from check_runner import CASES, failed_figures, run


def fourstate(trace, *options):
    return run(["python3", "scripts/checks/fourstate.py", str(CASES / "fourstate" / trace), *options])


def test_known_controls_pass():
    status, output = fourstate("good.vcd")
    assert status == 0, output


@pytest.mark.parametrize("trace, figure", [
    ("unknown_eq_valid.vcd", "eq_valid unknown cycles after reset"),
    ("short_dark.vcd", "dark cycles after reset"),
])
def test_bad_trace_fails(trace, figure):
    status, output = fourstate(trace)
    assert status != 0
    assert any(f": {figure} = " in line for line in failed_figures(output)), output


@pytest.mark.parametrize("trace", ["never_lit.vcd", "bad_value.vcd", "no_such.vcd"])
def test_trace_that_cannot_be_judged_fails(trace):
    status, output = fourstate(trace)
    assert status != 0
    assert "cannot run" in output


def test_failed_simulation_fails():
    status, output = fourstate("good.vcd", "--status", "1")
    assert status != 0
    assert "cannot run" in output
