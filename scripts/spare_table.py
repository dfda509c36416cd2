#!/usr/bin/env python3
"""Write the table of a level's spare cells, and check them on the final layout.

The spares stage (flow/spares.tcl) lists its clusters and every spare cell with the
master and place that it gave them. Each spare must still be in the final DEF, with the
same master and within --tolerance um (Manhattan) of that place, or the script lists the
faults, writes no table and exits 1.
"""

import argparse
import re
import sys
import textwrap

LEVEL_TITLES = {
    "cpnc_bank": "Spare cells of the partition (cpnc_bank)",
    "cpnc": "Spare cells of the top (cpnc)",
}
LEVEL_NOUNS = {"cpnc_bank": "partition", "cpnc": "top"}

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_list(path):
    summary = {}
    clusters = {}
    spares = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "level":
                summary["level"] = words[1]
            elif words[0] == "reach":
                summary["reach"] = float(words[1])
                summary["reach_point"] = (float(words[3]), float(words[4]))
                summary["reach_limit"] = float(words[6])
                summary["step"] = float(words[8])
            elif words[0] == "cluster":
                name = words[1]
                clusters[name] = {
                    "centre": (float(words[3]), float(words[4])),
                    "part": tuple(float(word) for word in words[6:10]),
                    "fence": None if words[11] == "-" else words[11],
                    "flops": words[13] if len(words) > 13 else "",
                }
            elif words[0] == "spare":
                spares.append({"name": words[1], "master": words[2], "cluster": words[3],
                               "x": float(words[4]), "y": float(words[5])})
    if "reach" not in summary or not clusters or not spares:
        raise ValueError(f"{path}: no reach, clusters or spares")
    return summary, clusters, spares


def read_def(path):
    """Components of a DEF: name to (master, x, y in um)."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS")
    dbu = int(units.group(1))
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS")
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None
        components[name] = (words[2], location)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def standard_cells(components):
    """Kit cells with fill and taps left out, as the flow's cell counts take them."""
    return sum(1 for master, _ in components.values()
               if KIT_CELL.search(master) and not master.startswith(("FILLER", "TAPCELL", "DECAP")))


def kind(master):
    if master.startswith("SDF"):
        return "flop"
    if master.startswith("TIE"):
        return "tie"
    return "gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_TITLES))
    parser.add_argument("--spares", required=True, help="the spares stage's list (reports/spares.txt)")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--make", default="make spare-tables", help="the command that rewrites the table, for its note")
    # legalization moved a partition spare flop 9.4 um in release 1.3, within its cluster's part
    parser.add_argument("--tolerance", type=float, default=12.0, help="largest move from the spares stage's place, um")
    args = parser.parse_args()

    summary, clusters, spares = read_list(args.spares)
    if summary.get("level") != args.level:
        sys.exit(f"spare table: {args.spares} is of level {summary.get('level')}, not {args.level}")
    components = read_def(args.def_path)

    faults = []
    moves = {}
    spreads = {}
    for spare in spares:
        found = components.get(spare["name"])
        if found is None:
            faults.append(f"{spare['name']} ({spare['master']}) is gone")
            continue
        master, location = found
        if master != spare["master"]:
            faults.append(f"{spare['name']} is {master}, placed as {spare['master']}")
        if location is None:
            faults.append(f"{spare['name']} is not placed")
            continue
        move = abs(location[0] - spare["x"]) + abs(location[1] - spare["y"])
        if move > args.tolerance:
            faults.append(f"{spare['name']} moved {move:.2f} um from {spare['x']:.3f} {spare['y']:.3f} "
                          f"to {location[0]:.3f} {location[1]:.3f}, over {args.tolerance:.1f} um")
        x0, y0, x1, y1 = clusters[spare["cluster"]]["part"]
        if not (x0 <= location[0] <= x1 and y0 <= location[1] <= y1):
            faults.append(f"{spare['name']} stands at {location[0]:.3f} {location[1]:.3f}, outside its cluster's "
                          f"part of the area")
        spare["final"] = location
        moves[spare["name"]] = move
        centre = clusters[spare["cluster"]]["centre"]
        spread = abs(location[0] - centre[0]) + abs(location[1] - centre[1])
        spreads[spare["cluster"]] = max(spreads.get(spare["cluster"], 0.0), spread)
    if faults:
        for fault in faults:
            print(f"spare table: {fault}")
        print(f"spare table: {len(faults)} faults in {len(spares)} spares of {args.level}; no table written")
        sys.exit(1)

    counts = {"gate": 0, "flop": 0, "tie": 0}
    for spare in spares:
        counts[kind(spare["master"])] += 1
    cells = standard_cells(components)
    share = 100.0 * len(spares) / cells
    largest_move = max(moves.values())
    print(f"spare table: {args.level}: {len(spares)} spares ({counts['gate']} gates, {counts['flop']} flops, "
          f"{counts['tie']} tie cells), {share:.2f}% of {cells} cells, reach {summary['reach']:.2f} um, "
          f"largest move {largest_move:.2f} um")

    title = LEVEL_TITLES[args.level]
    lines = [
        title,
        "=" * len(title),
        "",
        f".. This file is generated by scripts/spare_table.py from {args.spares}, which the",
        f"   spares stage writes, and {args.def_path}. {args.make} rewrites it.",
        "",
    ]
    noun = LEVEL_NOUNS[args.level]
    paragraphs = [
        f"The {noun} holds {len(spares)} spare cells in {len(clusters)} clusters: {counts['gate']} gates, "
        f"{counts['flop']} flops and {counts['tie']} tie cells, {share:.2f}% of its {cells:,} cells with fill "
        f"and taps left out. No point of its standard-cell area lies more than {summary['reach']:.1f} um "
        f"(Manhattan, sampled every {summary['step']} um) from a cluster centre. In the final layout every "
        f"spare has the master that the spares stage gave it, and none lies more than {largest_move:.2f} um "
        f"from where that stage placed it.",
        "A spare is named ``spare_<cluster>_<cell>_<n>``, and a spare flop carries its clock domain after "
        "the cell. Every input in a cluster is tied low by the cluster's own tie cell, on the net "
        "``spare_<cluster>_low_<n>``. The gates, tie cells and tie nets are dont_touch. The flops are clocked "
        "by their domain's tree, take SE from scan_en and sit in their domain's scan chain.",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, width=96, break_on_hyphens=False) + [""]
    lines += [
        ".. list-table:: Clusters",
        "   :header-rows: 1",
        "",
        "   * - cluster",
        "     - centre x (um)",
        "     - centre y (um)",
        "     - gates",
        "     - flops by clock",
        "     - farthest cell from the centre (um)",
    ]
    for name, cluster in clusters.items():
        members = [spare for spare in spares if spare["cluster"] == name]
        gates = sum(1 for spare in members if kind(spare["master"]) == "gate")
        flops = ", ".join(f"{count} {domain}" for domain, count in
                          (entry.split(":") for entry in cluster["flops"].split(",") if entry))
        label = name if cluster["fence"] is None else f"{name}, in the fence {cluster['fence']}"
        lines += [
            f"   * - {label}",
            f"     - {cluster['centre'][0]:.2f}",
            f"     - {cluster['centre'][1]:.2f}",
            f"     - {gates}",
            f"     - {flops or 'none'}",
            f"     - {spreads[name]:.1f}",
        ]
    lines += [
        "",
        "The place of a cell is its lower-left corner in the final layout.",
        "",
        ".. csv-table:: Spare cells",
        "   :header: name, cell, x (um), y (um), cluster",
        "",
    ]
    for spare in spares:
        x, y = spare["final"]
        lines.append(f"   {spare['name']}, {spare['master']}, {x:.3f}, {y:.3f}, {spare['cluster']}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
