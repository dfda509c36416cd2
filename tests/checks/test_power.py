import pytest

from check_runner import CASES, failed_figures, run


def power(case, *options):
    return run(["python3", "scripts/checks/power.py", "--reports", str(CASES / "power" / case), "--basis", "routed",
                "--layouts", "the test's reports", "--trees", "built", "--netlists", "none", *options])


def test_idle_power_under_the_limit_passes():
    status, output = power("good")
    assert status == 0, output
    assert "idle standard-cell power against full load at SS = 12.9%" in output


@pytest.mark.parametrize("case, figure", [
    ("idle_high", "idle standard-cell power against full load at SS"),
    ("unannotated", "pins with simulated activity, dark at SS"),
])
def test_bad_reports_fail(case, figure):
    status, output = power(case)
    assert status != 0
    assert any(f": {figure} = " in line for line in failed_figures(output)), output


@pytest.mark.parametrize("case, options", [("no_such", []), ("good", ["--status", "2"])])
def test_reports_that_cannot_be_judged_fail(case, options):
    status, output = power(case, *options)
    assert status != 0
    assert "cannot run" in output
