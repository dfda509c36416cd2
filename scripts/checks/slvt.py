#!/usr/bin/env python3
"""SLVT share of a level's cells, from its placed or final gate netlist.

A cell counts by its name's threshold voltage suffix (_SL, _L, _R). Physical-only
cells (taps, fill, decap) and blocks (SRAMs, partitions) are not counted. With
--partition, the top's figure is also given for the whole design, each partition
instance counted with the partition netlist's cells.
"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from report import Report  # noqa: E402

LIMIT_PCT = 32.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLOCKS = ("fakeregfile_128x64", "cpnc_bank")
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")
BEHAVIOUR = ("always", "always_ff", "always_comb", "initial", "reg", "logic", "generate", "function", "task")


class Unreadable(Exception):
    pass


def read_modules(path):
    """Return {module: Counter(cell)} of a structural netlist, each statement classified."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while words and words[0] == "endmodule":
            current = None
            words = words[1:]
        if not words:
            continue
        head = words[0]
        if head == "module":
            current = re.match(r"\\?[\w$]+", words[1]).group(0)
            modules[current] = collections.Counter()
        elif current is None:
            raise Unreadable(f"{path}: text outside a module: {' '.join(words[:6])}")
        elif head in DECLARATIONS or head == "assign":
            continue
        elif head not in BEHAVIOUR and re.match(r"^[A-Za-z_][\w$]*$", head) and len(words) > 1 and "(" in statement:
            modules[current][head] += 1
        else:
            raise Unreadable(f"{path}: unexpected statement in {current}: {' '.join(words[:6])}")
    if current is not None:
        raise Unreadable(f"{path}: module {current} has no endmodule")
    return modules


def count(modules, top, extra=None):
    """Counter of kit cells by suffix under a top module, submodules and extra counts expanded."""
    if top not in modules:
        raise Unreadable(f"no module {top}")
    totals = collections.Counter()
    for cell, number in modules[top].items():
        match = KIT_CELL.match(cell)
        if match:
            if not PHYSICAL.match(cell):
                totals[match.group(1)] += number
        elif cell in modules:
            for suffix, inner in count(modules, cell, extra).items():
                totals[suffix] += number * inner
        elif extra is not None and cell in extra:
            for suffix, inner in extra[cell].items():
                totals[suffix] += number * inner
        elif cell not in BLOCKS:
            raise Unreadable(f"cell {cell} in {top} is neither a kit cell nor a known block")
    return totals


def share(report, name, totals):
    cells = sum(totals.values())
    if cells == 0:
        report.fail(f"{name}: no cells counted")
        return False
    percent = 100.0 * totals["SL"] / cells
    report.note(f"{name}: {cells} cells, SLVT {totals['SL']}, LVT {totals['L']}, RVT {totals['R']}")
    report.figure(f"SLVT share of {name}", percent, f"at most {LIMIT_PCT:.0f}%", percent <= LIMIT_PCT, "%")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="the partition's netlist, for the whole design's figure")
    args = parser.parse_args()

    inputs = [args.netlist] + ([args.partition] if args.partition else [])
    report = Report("slvt", args.top, inputs)
    try:
        modules = read_modules(args.netlist)
        totals = count(modules, args.top)
        if not share(report, f"{args.top} cells", totals):
            return 1
        if args.partition:
            partition = read_modules(args.partition)
            extra = {"cpnc_bank": count(partition, "cpnc_bank")}
            share(report, "the whole design", count(modules, args.top, extra))
    except Unreadable as error:
        return report.fail(str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
