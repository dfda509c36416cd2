from check_runner import CASES, failed_figures, run


def slvt(netlist, top, *options):
    return run(["python3", "scripts/checks/slvt.py", str(CASES / "slvt" / netlist), "--top", top, *options])


def test_share_under_the_limit_passes():
    status, output = slvt("bank_good.v", "cpnc_bank")
    assert status == 0, output
    assert "SLVT share of cpnc_bank cells = 30.0%" in output


def test_share_over_the_limit_fails():
    status, output = slvt("bank_over.v", "cpnc_bank")
    assert status != 0
    assert failed_figures(output), output


def test_whole_design_counts_each_partition():
    status, output = slvt("top.v", "cpnc", "--partition", str(CASES / "slvt/bank_good.v"))
    assert status == 0, output
    assert "SLVT share of the whole design = 26.0%" in output
    status, output = slvt("top.v", "cpnc", "--partition", str(CASES / "slvt/bank_over.v"))
    assert status != 0
    assert any("whole design" in line for line in failed_figures(output)), output


def test_unparsed_statement_fails():
    status, output = slvt("unparsed.v", "cpnc_bank")
    assert status != 0
    assert "cannot run" in output
