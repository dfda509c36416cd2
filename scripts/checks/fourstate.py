#!/usr/bin/env python3
"""Four-state run: no control output unknown once the core reset has acted, dark and then lit.

Reads the trace that the bench tests/fourstate/cpnc_fourstate_tb.sv writes of its own
signals. A cycle counts as unknown when a control output is x or z at any time within
it. The reset counts as acted from the seventh rising core_clk edge after core_rst_n is
asserted: two edges of the reset pipeline in the top, one in the partition, one at the
output register and one for the root gate's latch to open, with two edges of margin.
"""

import argparse
import bisect
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from report import Report  # noqa: E402
from vcd import VcdError, read_vcd  # noqa: E402

CONTROLS = ("eq_valid", "cfg_in_ready", "cfg_out_valid")
SIGNALS = ("core_clk", "core_rst_n", "adc_valid") + CONTROLS


def rising_edges(changes):
    edges = []
    previous = None
    for time, value in changes:
        if value == "1" and previous is not None and previous != "1":
            edges.append(time)
        previous = value
    return edges


def unknown_cycles(changes, edges, start, end):
    """Cycles [edge, next edge) from start to end in which the signal is unknown at any time."""
    cycles = set()
    value = None
    index = 0
    for time, new in changes:
        if time <= start:
            value = new
            index += 1
            continue
        break
    if value is None or any(bit in "xz" for bit in value):
        cycles.add(bisect.bisect_right(edges, start) - 1)
    for time, new in changes[index:]:
        if time >= end:
            break
        if any(bit in "xz" for bit in new):
            cycles.add(bisect.bisect_right(edges, time) - 1)
    return len(cycles)


def high_cycles(changes, edges):
    """Rising edges at which the signal, as it stood before the edge, was 1."""
    count = 0
    value = None
    index = 0
    for edge in edges:
        while index < len(changes) and changes[index][0] < edge:
            value = changes[index][1]
            index += 1
        if value is not None and "1" in value:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="trace of the bench's signals")
    parser.add_argument("--level", default="rtl", help="what was simulated, for the record")
    parser.add_argument("--settle-edges", type=int, default=7)
    parser.add_argument("--dark-cycles", type=int, default=200,
                        help="least dark cycles after the reset, beyond the gates' 128-cycle hold")
    parser.add_argument("--lit-cycles", type=int, default=100)
    parser.add_argument("--status", type=int, default=0, help="the simulator's exit status")
    args = parser.parse_args()

    report = Report("fourstate", args.level, [args.vcd])
    if args.status != 0:
        return report.fail(f"the simulator ended with status {args.status}")
    try:
        timescale, changes = read_vcd(args.vcd, SIGNALS)
    except VcdError as error:
        return report.fail(str(error))

    edges = rising_edges(changes["core_clk"])
    reset = changes["core_rst_n"]
    asserted = next((time for time, value in reset if value == "0"), None)
    if asserted is None:
        return report.fail("core_rst_n is never asserted in the trace")
    released = next((time for time, value in reset if time > asserted and value == "1"), None)
    if released is None:
        return report.fail("core_rst_n is never released in the trace")
    after = [edge for edge in edges if edge >= asserted]
    if len(after) <= args.settle_edges:
        return report.fail(f"the trace ends within {args.settle_edges} core_clk edges of the reset")
    settled = after[args.settle_edges - 1]
    end = edges[-1]

    # dark, then lit
    valid = changes["adc_valid"]
    lit = next((time for time, value in valid if time > released and "1" in value), None)
    if lit is None:
        return report.fail("the channel is never lit after the reset")
    dark_edges = [edge for edge in edges if released < edge <= lit]
    unknown_dark = [time for time, value in valid if released < time < lit and value != "0" * len(value)]
    lit_edges = [edge for edge in edges if edge > lit]
    lit_valid = high_cycles(valid, lit_edges)
    report.note(f"timescale {timescale}; reset asserted at {asserted}, acted at {settled}, "
                f"released at {released}, lit at {lit}, trace ends at {end}")

    for name in CONTROLS:
        count = unknown_cycles(changes[name], edges, settled, end)
        report.figure(f"{name} unknown cycles after reset", count, "0", count == 0)
    report.figure("dark cycles after reset", len(dark_edges), f"at least {args.dark_cycles}",
                  len(dark_edges) >= args.dark_cycles and not unknown_dark)
    report.figure("lit cycles with a valid word", lit_valid, f"at least {args.lit_cycles}",
                  lit_valid >= args.lit_cycles)
    eq_high = high_cycles(changes["eq_valid"], lit_edges)
    report.figure("eq_valid cycles while lit", eq_high, "at least 1", eq_high >= 1)
    response = high_cycles(changes["cfg_out_valid"], [edge for edge in edges if edge > settled])
    report.figure("cfg_out_valid cycles", response, "at least 1", response >= 1)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
