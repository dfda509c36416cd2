#!/usr/bin/env python3
"""Copies release 1.3.3's RTL with the two wire delays of the bank pulse testbench's delay runs.

The bank copy of the bank reset reaches the core copy's first flop +reset_path_ps after it changes,
and the Gray write pointer reaches both of its synchronizers +gray_path_ps after it changes. Each
is a transport delay on the whole net, read from a plusarg that the run must give."""

import argparse
import pathlib
import shutil
import sys

TIME_UNIT = """
  timeunit 1ps;
  timeprecision 1fs;
"""

RESET_PATH = """
  // delay model: the bank copy's wire to the core copy's first flop
  real reset_path_ps;
  logic bank_reset_late_n;

  initial begin
    if (!$value$plusargs("reset_path_ps=%f", reset_path_ps)) begin
      $fatal(1, "delay model: +reset_path_ps is not given");
    end
    $display("delay model: reset path %0.1f ps", reset_path_ps);
  end

  always @(bank_reset_n) begin
    bank_reset_late_n <= #(reset_path_ps) bank_reset_n;
  end
"""

GRAY_PATH = """
  // delay model: the Gray bus to both synchronizers
  real gray_path_ps;
  logic [POINTER_BITS-1:0] write_gray_late;

  initial begin
    if (!$value$plusargs("gray_path_ps=%f", gray_path_ps)) begin
      $fatal(1, "delay model: +gray_path_ps is not given");
    end
    $display("delay model: Gray path %0.1f ps", gray_path_ps);
  end

  always @(write_gray) begin
    write_gray_late <= #(gray_path_ps) write_gray;
  end
"""

# inserts after a line, and replacements of whole lines, each with the count of places it must match
BANK_EDITS = [
    ("insert", "\n);\n", TIME_UNIT, 1),
    ("insert", "  logic bank_core_reset_n;\n", RESET_PATH, 1),
    ("replace", "    .release_n   (bank_reset_n),\n", "    .release_n   (bank_reset_late_n),\n", 1),
]

CAPTURE_EDITS = [
    ("insert", "\n);\n", TIME_UNIT, 1),
    ("insert", "  logic [POINTER_BITS-1:0] write_gray;\n", GRAY_PATH, 1),
    ("replace", "    .async_in (write_gray),\n", "    .async_in (write_gray_late),\n", 2),
]

ZEROING = ("replace", "      read_pointer <= bank_core_rst_n ? write_sync_pointer : '0;\n",
           "      read_pointer <= write_sync_pointer;\n", 1)

# release 1.3.3's other two changes undone, each alone
PIN_RELEASE = ("replace", "    .release_n   (bank_reset_late_n),\n", "    .release_n   (1'b1),\n", 1)
NO_THIRD_STAGE = ("replace", "  assign sync_rst_n = stage2 & stage3;\n", "  assign sync_rst_n = stage2;\n", 1)


def edit(path, edits):
    text = path.read_text()
    for kind, old, new, count in edits:
        found = text.count(old)
        if found != count:
            raise ValueError(f"{path}: {old.strip()!r} found {found} times, {count} expected")
        if kind == "insert":
            text = text.replace(old, old + new)
            print(f"bank pulse delays: {path.name}: {len(new.strip().splitlines())} lines after {old.strip()!r}")
        else:
            text = text.replace(old, new)
            print(f"bank pulse delays: {path.name}: {new.strip()!r} for {old.strip()!r}")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=pathlib.Path, help="rtl/ of release 1.3.3's copy")
    parser.add_argument("target", type=pathlib.Path, help="the rtl/ folder to write")
    parser.add_argument("--follow-write-pointer", action="store_true",
                        help="the read pointer follows the synchronized write pointer in hold again, as before 1.3.3")
    parser.add_argument("--pin-release", action="store_true",
                        help="the pin releases the core copy of the bank reset through its three flops, as before 1.3.3")
    parser.add_argument("--no-third-stage", action="store_true",
                        help="the core copy of the bank reset is released from its second flop")
    args = parser.parse_args()

    if args.target.exists():
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target)
    capture_edits = CAPTURE_EDITS + ([ZEROING] if args.follow_write_pointer else [])
    bank_edits = BANK_EDITS + ([PIN_RELEASE] if args.pin_release else [])
    try:
        edit(args.target / "cpnc_bank.sv", bank_edits)
        edit(args.target / "cpnc_capture.sv", capture_edits)
        if args.no_third_stage:
            edit(args.target / "cpnc_reset_sync_chained.sv", [NO_THIRD_STAGE])
    except (OSError, ValueError) as error:
        print(f"bank pulse delays: {error}")
        shutil.rmtree(args.target, ignore_errors=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
