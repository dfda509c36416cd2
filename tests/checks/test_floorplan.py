import os

import pytest

from check_runner import CASES, failed_figures, run

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/missing"), "platforms/asap7/lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]


def floorplan(level, case, *options):
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "scripts/checks/floorplan.py",
               "--level", level, "--def", str(CASES / "floorplan" / case)]
    for lef in LEFS:
        command += ["--lef", os.path.join(LEF_DIR, lef)]
    if level == "cpnc":
        command += ["--lef", str(CASES / "floorplan/cpnc_bank.lef")]
    return run(command + list(options))


@pytest.mark.parametrize("level, case", [("cpnc_bank", "bank_good.def"), ("cpnc", "top_good.def")])
def test_good_layout_passes(level, case):
    status, output = floorplan(level, case, "--require-stitched")
    assert status == 0, output
    assert output.splitlines()[-1].endswith(": PASS")


@pytest.mark.parametrize("level, case, figure", [
    ("cpnc_bank", "bank_crowded.def", "utilization"),
    ("cpnc_bank", "bank_pin_side.def", "ports off their planned edge or place"),
    ("cpnc_bank", "bank_pin_layer.def", "signal pins above M5"),
    ("cpnc_bank", "bank_scan_enable.def", "scan flops with SE off scan_en"),
    ("cpnc_bank", "bank_mixed_chain.def", "chains mixing clock domains"),
    ("cpnc_bank", "bank_sync_end.def", "chains ending on a synchronizer's first stage"),
    ("cpnc_bank", "bank_no_lockup.def", "falling-edge flops in a chain without a lock-up latch ahead"),
    ("cpnc_bank", "bank_falling_end.def", "chains starting or ending on a falling-edge flop"),
    ("cpnc_bank", "bank_unstitched.def", "scan chains"),
    ("cpnc", "top_wide_channel.def", "widest channel between partitions"),
    ("cpnc", "top_sram_turned.def", "SRAMs turned R90, pins south, above their partition"),
    ("cpnc", "top_channel_cell.def", "standard cells in the channels other than clock buffers"),
    ("cpnc", "top_halo_cell.def", "standard cells in the SRAM halos"),
    ("cpnc", "top_bank_order.def", "partitions in bank order west to east, in one row under the strip"),
    ("cpnc", "top_pin_side.def", "ports off their planned edge or place"),
])
def test_bad_layout_fails(level, case, figure):
    status, output = floorplan(level, case, "--require-stitched")
    assert status != 0, output
    assert any(line.startswith(f"floorplan {level}: {figure} = ") for line in failed_figures(output)), output


def test_unstitched_layout_is_not_judged_before_the_stitch():
    status, output = floorplan("cpnc_bank", "bank_unstitched.def")
    assert status == 0, output
    assert "scan chains = not stitched" in output and ": not judged" in output


def test_missing_layout_fails():
    status, output = floorplan("cpnc_bank", "no_such.def")
    assert status != 0
    assert "cannot run" in output
