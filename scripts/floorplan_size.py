#!/usr/bin/env python3
"""Size the partition outline, the top's strip and the die from the placed cell areas.

The die is about 2:1. Its width holds four partitions, three channels and two side
margins; its height holds the south margin, a partition and the strip. A partition's
core takes its placed standard cells at its utilization target, and the strip takes
the top's own cells at its target plus the four SRAMs with their halos. Cell areas
come from the placement summaries, which count taps and repair buffers, and a share
is added for what clock tree synthesis and hold repair will add.
"""

import argparse
import math

SRAM_WIDTH = 33.6
SRAM_HEIGHT = 8.36


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="the partition's place_summary.txt")
    parser.add_argument("--top", required=True, help="the top's place_summary.txt")
    parser.add_argument("--bank-utilization", type=float, default=58.0)
    parser.add_argument("--top-utilization", type=float, default=52.0)
    parser.add_argument("--growth", type=float, default=8.0, help="percent added for the clock tree and hold repair")
    parser.add_argument("--channel", type=float, default=4.32)
    parser.add_argument("--side-margin", type=float, default=1.296)
    parser.add_argument("--south-margin", type=float, default=2.16)
    parser.add_argument("--halo", type=float, default=2.16, help="rows cut around blocks")
    parser.add_argument("--bank-margin-x", type=float, default=0.432)
    parser.add_argument("--bank-margin-y", type=float, default=1.08)
    parser.add_argument("--top-margin", type=float, default=1.08, help="north core margin of the top")
    args = parser.parse_args()

    bank = read_summary(args.bank)
    top = read_summary(args.top)
    growth = 1.0 + args.growth / 100.0
    bank_cells = float(bank["cell_area_um2"]) * growth
    top_cells = float(top["cell_area_um2"]) * growth

    bank_core = bank_cells / (args.bank_utilization / 100.0)
    # each SRAM stands at the north edge of the core, so its halo cuts rows on three sides
    sram_area = 4 * (SRAM_WIDTH + 2 * args.halo) * (SRAM_HEIGHT + args.halo)
    strip_area = top_cells / (args.top_utilization / 100.0) + sram_area

    # solve 4w + fixed = 2 (h + strip + margins) for the partition width w, with w h = core plus margins
    width = 60.0
    for _ in range(100):
        core_width = width - 2 * args.bank_margin_x
        height = bank_core / core_width + 2 * args.bank_margin_y
        die_width = 2 * args.side_margin + 4 * width + 3 * args.channel
        strip = strip_area / (die_width - 2 * args.bank_margin_x) + args.halo
        die_height = args.south_margin + height + strip + args.top_margin
        width += (2 * die_height - die_width) / 12.0
    width = snap_up(width, 0.432)
    height = snap_up(bank_core / (width - 2 * args.bank_margin_x) + 2 * args.bank_margin_y, 0.54)
    die_width = 2 * args.side_margin + 4 * width + 3 * args.channel
    die_height = die_width / 2
    strip = die_height - args.south_margin - height - args.top_margin
    strip_rows = (die_width - 2 * args.bank_margin_x) * (strip - args.halo) - sram_area

    print(f"partition cells {float(bank['cell_area_um2']):.1f} um2 placed, {bank_cells:.1f} um2 with {args.growth:.0f}% growth")
    print(f"top cells {float(top['cell_area_um2']):.1f} um2 placed, {top_cells:.1f} um2 with {args.growth:.0f}% growth")
    print(f"partition core needed {bank_core:.1f} um2 at {args.bank_utilization:.0f}%")
    print(f"strip needed {strip_area:.1f} um2 at {args.top_utilization:.0f}% with the SRAMs and halos")
    print(f"partition {width:.3f} x {height:.3f} um, core {(width - 2 * args.bank_margin_x) * (height - 2 * args.bank_margin_y):.1f} um2")
    print(f"die {die_width:.3f} x {die_height:.3f} um, strip {strip:.3f} um high")
    print(f"strip rows about {strip_rows:.1f} um2, top utilization about {100.0 * top_cells / strip_rows:.1f}%")


if __name__ == "__main__":
    main()
