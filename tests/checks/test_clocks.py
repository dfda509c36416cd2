import pytest

from check_runner import CASES, failed_figures, run


def clocks(case, *options):
    return run(["python3", "scripts/checks/clocks.py", "--measures", str(CASES / "clocks" / case),
                "--basis", "routed", "--layouts", "the test's measurements", "--trees", "built",
                "--constraints", str(CASES / "clocks" / "gclk.sdc"), *options])


def test_measures_within_limits_pass():
    status, output = clocks("good")
    assert status == 0, output


def test_gray_spread_over_the_limit_fails():
    status, output = clocks("gray_spread")
    assert status != 0
    failed = failed_figures(output)
    assert len(failed) == 1 and "u_bank2 Gray pointer bit-to-bit spread at SS" in failed[0], output


def test_gclk_edge_outside_the_pair_fails():
    status, output = clocks("gclk_late")
    assert status != 0
    failed = failed_figures(output)
    assert len(failed) == 1 and "core_gclk late edge" in failed[0] and "at SS, worst u_bank3" in failed[0], output


@pytest.mark.parametrize("case, options", [("unfinished", []), ("no_such", []), ("good", ["--status", "1"]),
                                           ("good", ["--constraints", "no_such.sdc"])])
def test_measures_that_cannot_be_judged_fail(case, options):
    status, output = clocks(case, *options)
    assert status != 0
    assert "cannot run" in output
