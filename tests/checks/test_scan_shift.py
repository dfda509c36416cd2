import pytest

from check_runner import CASES, failed_figures, run

NETLIST = "cpnc_bank_stitched.v"


def shift(chains, work, netlist=NETLIST):
    common = ["--level", "cpnc_bank", "--netlist", str(CASES / "scan" / netlist), "--chains", str(CASES / "scan" / chains),
              "--work", str(work)]
    status, output = run(["python3", "scripts/checks/scan_shift.py", "prepare", *common])
    if status != 0:
        return status, output
    simulated, log = run(["bash", "tools/simulate.sh", str(work), "scan_shift_tb", str(work / "files.f")])
    status, judged = run(["python3", "scripts/checks/scan_shift.py", "judge", *common, "--status", str(simulated)])
    return status, output + log + judged


def test_chains_as_listed_pass(tmp_path):
    status, output = shift("chains_good.txt", tmp_path)
    assert status == 0, output
    assert output.count("64 of 64, limit 64 of 64: pass") == 4, output
    assert "chain 1 (5 flops, 2 on the falling edge, 5 stages, inverting)" in output, output


@pytest.mark.parametrize("chains, chain", [("chains_short.txt", 1), ("chains_polarity.txt", 2)])
def test_chain_unlike_its_list_fails(tmp_path, chains, chain):
    status, output = shift(chains, tmp_path)
    assert status != 0
    failed = failed_figures(output)
    assert len(failed) == 1 and f": chain {chain} (" in failed[0], output


def test_netlist_without_lockup_latch_fails(tmp_path):
    status, output = shift("chains_good.txt", tmp_path, netlist="cpnc_bank_no_lockup.v")
    assert status != 0
    failed = failed_figures(output)
    assert len(failed) == 1 and ": chain 1 (" in failed[0], output


def test_list_without_lockup_latch_fails(tmp_path):
    status, output = shift("chains_no_lockup.txt", tmp_path)
    assert status != 0
    failed = failed_figures(output)
    assert len(failed) == 2, output
    assert ": chain 1 (5 flops, 2 on the falling edge, 4 stages, inverting)" in failed[0], output
    assert "falling-edge flops without a lock-up latch ahead, of 2 = 1" in failed[1], output


@pytest.mark.parametrize("chains", ["chains_unparsed.txt", "no_such.txt"])
def test_unreadable_chain_list_fails(tmp_path, chains):
    status, output = shift(chains, tmp_path)
    assert status != 0
    assert "cannot run" in output
