"""Count the router's violations at a macro's pin row, by rule and by pin.

Every signal pin of each placed copy of the macro is classed as beside a supply
end (its span along the pin edge overlaps a supply pin's) or clear. A marker
is given to each pin whose net it names, where it lies in the pin row or over
the macro. The report must parse line by line and agree with the router's own
final count in the log, or the script stops with an error.
"""

import argparse
import collections
import re
import sys

ROW_DEPTH = 0.5

ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FW": "MX90", "FS": "MX", "FE": "MY90"}


class ReadError(Exception):
    pass


def read_macro(path, name):
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S)
    if not body:
        raise ReadError(f"{path}: no macro {name}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for pin, content in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", body, re.S):
        use = re.search(r"USE\s+(\w+)", content)
        use = use.group(1) if use else "SIGNAL"
        rects = []
        layer = None
        for line in content.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, tuple(map(float, words[1:5]))))
        pins[pin] = (use, rects)
    if not pins:
        raise ReadError(f"{path}: macro {name} has no pins")
    return width, height, pins


def place_rect(rect, orient, x, y, width, height):
    """Rectangle of the master in the die, for a DEF orientation and location."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = ORIENTATIONS[orient]
    mapped = []
    for px, py in corners:
        if turn == "R0":
            point = (px, py)
        elif turn == "R90":
            point = (height - py, px)
        elif turn == "R180":
            point = (width - px, height - py)
        elif turn == "R270":
            point = (py, width - px)
        elif turn == "MY":
            point = (width - px, py)
        elif turn == "MX":
            point = (px, height - py)
        elif turn == "MX90":
            point = (py, px)
        else:
            point = (height - py, width - px)
        mapped.append(point)
    xs = sorted(p[0] for p in mapped)
    ys = sorted(p[1] for p in mapped)
    return (x + xs[0], y + ys[0], x + xs[1], y + ys[1])


def unescape(name):
    return name.replace("\\", "")


def read_def(path, master):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ReadError(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        raise ReadError(f"{path}: no COMPONENTS section")
    placed = {}
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not where:
            raise ReadError(f"{path}: {words[1]} is not placed")
        placed[unescape(words[1])] = (int(where.group(1)) / dbu, int(where.group(2)) / dbu, where.group(3))
    if not placed:
        raise ReadError(f"{path}: no instance of {master}")
    nets = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not nets:
        raise ReadError(f"{path}: no NETS section")
    pin_nets = {}
    for entry in re.split(r"\n\s*-\s+", nets.group(1)):
        head = entry.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        net = unescape(words[0])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = unescape(inst)
            if inst in placed:
                pin_nets[(inst, unescape(pin))] = net
    return placed, pin_nets


MARKER_TYPE = re.compile(r"^violation type: (.+)$")
MARKER_SOURCES = re.compile(r"^\s+srcs:(.*)$")
MARKER_BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_report(path):
    markers = []
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if match := MARKER_TYPE.match(line):
            if current is not None:
                raise ReadError(f"{path}:{number}: marker without a box before it")
            current = {"rule": match.group(1), "nets": set()}
        elif (match := MARKER_SOURCES.match(line)) and current is not None:
            for source in match.group(1).split():
                kind, _, name = source.partition(":")
                if kind == "net":
                    current["nets"].add(unescape(name))
        elif (match := MARKER_BOX.match(line)) and current is not None:
            current["box"] = tuple(float(v) for v in match.group(1, 2, 3, 4))
            current["layer"] = match.group(5)
            markers.append(current)
            current = None
        else:
            raise ReadError(f"{path}:{number}: unparsed line: {line!r}")
    if current is not None:
        raise ReadError(f"{path}: last marker has no box")
    return markers


def router_count(path):
    """The router's own count of the violations left by its last call."""
    count = None
    for line in open(path):
        if match := re.search(r"DRT-9910\] (\d+) violations are left", line):
            count = int(match.group(1))
        elif re.search(r"DRT-\d+\].*route (closes|is clean)|\bNumber of violations = 0\b", line):
            count = 0
    if count is None:
        raise ReadError(f"{path}: no final violation count of the router")
    return count


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy)


def pin_rows(placed, pin_nets, macro):
    """Signal pins of every copy: name, net, box, class; and each copy's outline and edge."""
    width, height, pins = macro
    rows = []
    for inst, (x, y, orient) in sorted(placed.items()):
        outline = place_rect((0, 0, width, height), orient, x, y, width, height)
        signals = []
        supplies = []
        for pin, (use, rects) in pins.items():
            for layer, rect in rects:
                box = place_rect(rect, orient, x, y, width, height)
                if use in ("POWER", "GROUND"):
                    supplies.append(box)
                else:
                    signals.append((pin, box))
        xs = [b[0] for _, b in signals] + [b[2] for _, b in signals]
        ys = [b[1] for _, b in signals] + [b[3] for _, b in signals]
        along = 0 if max(xs) - min(xs) > max(ys) - min(ys) else 1
        across = 1 - along
        # the edge on which the pins lie, and the supply pins that end next to it
        low = min(b[across] for _, b in signals)
        high = max(b[across + 2] for _, b in signals)
        edge = outline[across] if abs(low - outline[across]) < abs(high - outline[across + 2]) else outline[across + 2]
        near = [s for s in supplies if min(abs(s[across] - edge), abs(s[across + 2] - edge)) < ROW_DEPTH]
        entries = []
        for pin, box in sorted(signals):
            gap = min(max(s[along] - box[along + 2], box[along] - s[along + 2]) for s in near)
            beside = gap < 1e-6
            net = pin_nets.get((inst, pin))
            entries.append({"inst": inst, "pin": pin, "net": net, "box": box,
                            "class": "beside" if beside else "clear", "gap": max(round(gap, 3), 0.0), "markers": []})
        rows.append({"inst": inst, "outline": outline, "edge": edge, "across": across, "pins": entries})
    return rows


def zone_of(box, row):
    outline = row["outline"]
    across = row["across"]
    along = 1 - across
    if box[along + 2] < outline[along] - ROW_DEPTH or box[along] > outline[along + 2] + ROW_DEPTH:
        return None
    depth_low = min(abs(box[across] - row["edge"]), abs(box[across + 2] - row["edge"]))
    inside = box[across] >= outline[across] - 1e-6 and box[across + 2] <= outline[across + 2] + 1e-6
    crosses = box[across] <= row["edge"] <= box[across + 2]
    if crosses or depth_low <= ROW_DEPTH:
        return "pin row"
    if inside:
        return "over macro"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the macro's LEF")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--report", required=True, help="the router's -output_drc report")
    parser.add_argument("--log", required=True, help="the router's log, for its own final count")
    parser.add_argument("--output", help="file for the summary, beside standard output")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef, args.macro)
        placed, pin_nets = read_def(args.def_file, args.macro)
        markers = read_report(args.report)
        expected = router_count(args.log)
    except (OSError, ReadError) as error:
        sys.exit(f"error: {error}")
    if len(markers) != expected:
        sys.exit(f"error: {args.report} holds {len(markers)} markers, the router's log counts {expected}")

    rows = pin_rows(placed, pin_nets, macro)
    missing = [f"{p['inst']}/{p['pin']}" for row in rows for p in row["pins"] if p["net"] is None]
    if missing:
        sys.exit(f"error: {len(missing)} macro pins have no net in {args.def_file}, such as {missing[:4]}")
    by_net = collections.defaultdict(list)
    for row in rows:
        for pin in row["pins"]:
            by_net[pin["net"]].append((row, pin))

    rules = collections.Counter()
    for marker in markers:
        rule = f"{marker['rule']} on {marker['layer']}"
        zone = "elsewhere"
        classes = set()
        for row in rows:
            place = zone_of(marker["box"], row)
            if place is None:
                continue
            zone = place
            for net in marker["nets"]:
                for owner, pin in by_net.get(net, []):
                    if owner is row:
                        pin["markers"].append(marker)
                        classes.add(pin["class"])
        if zone != "elsewhere" and not classes:
            classes.add("no macro pin")
        for pin_class in classes or {"-"}:
            rules[(zone, pin_class, rule)] += 1

    lines = [f"markers: {len(markers)} (router's count {expected})", ""]
    zones = collections.Counter()
    for marker_key, count in rules.items():
        zones[marker_key[0]] += count
    lines.append("markers by place (a marker between two pins' nets counts once for each class):")
    for zone in ("pin row", "over macro", "elsewhere"):
        lines.append(f"  {zone}: {zones[zone]}")
    lines.append("")
    lines.append("markers by rule, place and pin class:")
    for (zone, pin_class, rule), count in sorted(rules.items(), key=lambda item: (item[0][0], item[0][1], -item[1])):
        lines.append(f"  {zone:10} {pin_class:12} {rule:36} {count}")
    lines.append("")
    lines.append("pins by class and markers at the pin:")
    for pin_class in ("beside", "clear"):
        pins = [p for row in rows for p in row["pins"] if p["class"] == pin_class]
        spread = collections.Counter(len(p["markers"]) for p in pins)
        total = sum(len(p["markers"]) for p in pins)
        with_any = sum(1 for p in pins if p["markers"])
        histogram = ", ".join(f"{k}: {spread[k]}" for k in sorted(spread))
        lines.append(f"  {pin_class}: {len(pins)} pins, {with_any} with markers, {total} markers ({histogram})")
    lines.append("")
    lines.append("pins by gap to the nearest supply pin end along the edge (um; 0 overlaps or abuts):")
    gaps = collections.defaultdict(list)
    for row in rows:
        for pin in row["pins"]:
            gaps[pin["gap"]].append(len(pin["markers"]))
    for gap in sorted(gaps):
        counts = gaps[gap]
        lines.append(f"  {gap:.3f}: {len(counts)} pins, {counts.count(0)} without markers, {sum(counts)} markers, "
                     f"fewest {min(counts)}")
    lines.append("")
    lines.append("pins by copy (beside pins with markers / beside, clear with markers / clear, markers):")
    for row in rows:
        beside = [p for p in row["pins"] if p["class"] == "beside"]
        clear = [p for p in row["pins"] if p["class"] == "clear"]
        total = sum(len(p["markers"]) for p in row["pins"])
        lines.append(f"  {row['inst']}: {sum(1 for p in beside if p['markers'])}/{len(beside)}, "
                     f"{sum(1 for p in clear if p['markers'])}/{len(clear)}, {total}")
    lines.append("")
    lines.append("pins with markers (pin, class, rule on layer, ...):")
    for row in rows:
        for pin in row["pins"]:
            if pin["markers"]:
                rules_here = ", ".join(f"{m['rule']} on {m['layer']}" for m in pin["markers"])
                lines.append(f"  {row['inst']}/{pin['pin']} {pin['class']}: {rules_here}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
