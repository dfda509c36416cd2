#!/usr/bin/env python3
"""Mean and 95th-percentile usage of each routing layer over regions of the top's strip.

    congestion.py FOLDER    FOLDER holds one heat-map file a layer (M2.csv ...), written by flow/congestion.tcl
"""

import csv
import pathlib
import sys

# x0, x1, y0, y1 in um
REGIONS = {
    "bank 0 raw_ column, x 30-40": (30.0, 40.0, 105.0, 129.0),
    "configuration unit, x 0-16": (0.0, 16.0, 105.0, 129.0),
    "whole strip": (0.0, 1.0e9, 105.0, 127.0),
}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def usage(path):
    tiles = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                tiles.append((float(row["x0"]), float(row["y0"]), float(row["value (%)"])))
            except (KeyError, ValueError) as fault:
                sys.exit(f"{path}: unreadable row {row}: {fault}")
    if not tiles:
        sys.exit(f"{path}: no tiles")
    return tiles


def main():
    folder = pathlib.Path(sys.argv[1])
    print("layer | " + " | ".join(f"{name}: mean, p95 (%)" for name in REGIONS))
    for layer in LAYERS:
        tiles = usage(folder / f"{layer}.csv")
        cells = []
        for x_low, x_high, y_low, y_high in REGIONS.values():
            values = sorted(value for x, y, value in tiles if x_low <= x < x_high and y_low <= y < y_high)
            if not values:
                sys.exit(f"{layer}: no tile in a region")
            cells.append(f"{sum(values) / len(values):5.1f} {values[int(0.95 * len(values))]:5.1f}")
        print(f"{layer} | " + " | ".join(cells))


if __name__ == "__main__":
    main()
