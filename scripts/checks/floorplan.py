"""Floorplan and scan settings of a placed or routed level against the specification.

Runs in OpenROAD's Python (openroad -python), which reads the DEF with its LEFs:

    openroad -python -no_init -no_splash -exit scripts/checks/floorplan.py \
        --level cpnc_bank --def build/cpnc_bank/4_place.def --lef TECH.lef --lef CELLS.lef ...

Utilization is the standard-cell area (taps, buffers and clock cells included, fill and
decap cells left out) over the region less blocks and their halos. The partition's
region is its core. The top's is the strip: the core above the partitions and their
row halo, less each SRAM with its halo. The halos and the core margins are the flow's
own settings (flow/<level>/setup.tcl).
"""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import odb  # noqa: E402

from report import ROOT, Report  # noqa: E402

# the specification's targets
TARGETS = {
    "cpnc_bank": {"utilization": 58.0, "top_layer": 5},
    "cpnc": {"utilization": 52.0, "top_layer": 7},
}

# A placed level may sit up to 5 points under its target, since the floorplan leaves 8% of
# the cell area for the clock tree and hold repair, and never more than 5 points over it.
# That cap keeps the partition under 65% of its free area, above which ASAP7 placement
# loses timing in legalization, and leaves the router the room that the target was set for.
BELOW_TARGET = 5.0
ABOVE_TARGET = 5.0

CHANNEL_LIMIT_UM = 12.0
SUPPLY_ONLY_LAYERS = ("M8", "M9")

# core_clk and core_rst_n stand this close to the middle of the north edge
CENTRE_TOLERANCE = 0.05

BANKS = 4
CHAINS_PER_PARTITION = 4
TOP_CHAINS = range(16, 20)

SETTINGS = ("signal_layers", "clock_layers", "core_margin")
TOP_SETTINGS = ("block_halo_x", "block_halo_y")

SYNC_FIRST_STAGE = re.compile(r"(^|[./])u_\w*sync\.stage1(\W|$)")
RESET_SYNC = re.compile(r"(^|[./])u_\w*reset_sync\.stage[12](\W|$)")


class Unreadable(Exception):
    pass


def read_settings(level):
    names = list(SETTINGS) + (list(TOP_SETTINGS) if level == "cpnc" else [])
    with tempfile.TemporaryDirectory() as scratch:
        result = subprocess.run(["tclsh", str(ROOT / "scripts/checks/flow_settings.tcl"), level, scratch] + names,
                                cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"flow settings of {level}: {result.stderr.strip() or result.stdout.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        settings[fields[0]] = fields[1:]
    if sorted(settings) != sorted(names):
        raise Unreadable(f"flow settings of {level}: expected {names}, read {sorted(settings)}")
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"unknown layer {name}")
    return int(match.group(1))


def layer_range_top(text):
    parts = text.split("-")
    return max(layer_number(part) for part in parts)


def def_counts(path):
    """Section counts that the DEF declares, to hold the reader to every line."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def supply_layer_shapes(path):
    """Signal wires and pins that the DEF puts on the supply-only layers."""
    found = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section not in ("PINS", "NETS"):
                continue
            if words[0] == "-":
                current = words[1]
                special = False
            if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
                special = True
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "LAYER"):
                    if words[index + 1] in SUPPLY_ONLY_LAYERS and not special:
                        found.append(f"{current} on {words[index + 1]}")
    return found


class Design:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.source_cache = {}

    def um(self, value):
        return value / self.dbu

    def area(self, box):
        return self.um(box[2] - box[0]) * self.um(box[3] - box[1])


def master_name(inst):
    return inst.getMaster().getName()


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", master_name(inst)) is not None


def is_inverter(inst):
    return re.match(r"^(INV|CKINV)", master_name(inst)) is not None


def is_clock_gate(inst):
    return master_name(inst).startswith("ICG")


def is_scan_flop(inst):
    return master_name(inst).startswith("SDF")


def is_flop(inst):
    return re.match(r"^(DFF|SDF)", master_name(inst)) is not None


def is_falling(inst):
    return re.match(r"^(DFFL|SDFL)", master_name(inst)) is not None


def is_lockup(inst):
    return master_name(inst).startswith("DLL")


def is_fill(inst):
    master = inst.getMaster()
    return str(master.getType()) == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", master.getName()) is not None


def is_input(iterm):
    return iterm.getMTerm().getIoType() == "INPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")


def is_output(iterm):
    return iterm.getMTerm().getIoType() == "OUTPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if is_output(iterm)]
    return drivers[0] if len(drivers) == 1 else None


def output_net(inst):
    for iterm in inst.getITerms():
        if is_output(iterm):
            return iterm.getNet()
    return None


def loops_to_itself(flop):
    """Whether a scan flop's SI comes from its own QN, directly or through buffers, as before stitching."""
    net = flop.findITerm("SI").getNet()
    for _ in range(16):
        source = driver(net) if net is not None else None
        if source is None:
            return False
        inst = source.getInst()
        if inst.getId() == flop.getId():
            return source.getMTerm().getName() == "QN"
        if not (is_buffer(inst) or is_inverter(inst)):
            return False
        net = inst.findITerm("A").getNet()
    return False


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def clip(box, region):
    clipped = (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def port_source(design, net, through_gates=True):
    """The port that a net comes from through buffers, inverters and, for clocks, clock gates."""
    seen = []
    while net is not None and len(seen) < 64:
        key = net.getName()
        if key in design.source_cache:
            result = design.source_cache[key]
            break
        seen.append(key)
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            result = bterms[0].getName()
            break
        source = driver(net)
        if source is None:
            result = None
            break
        inst = source.getInst()
        if is_buffer(inst) or is_inverter(inst):
            net = inst.findITerm("A").getNet()
        elif through_gates and is_clock_gate(inst):
            net = inst.findITerm("CLK").getNet()
        else:
            result = None
            break
    else:
        result = None
    if through_gates:
        for key in seen:
            design.source_cache[key] = result
    return result


def clock_nets(design, ports):
    """Nets reached from the clock ports through buffers, inverters and clock gates."""
    queue = [design.block.findBTerm(port).getNet() for port in ports if design.block.findBTerm(port) is not None]
    found = set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if is_input(iterm) and (is_buffer(inst) or is_inverter(inst) or
                                    (is_clock_gate(inst) and iterm.getMTerm().getName() == "CLK")):
                queue.append(output_net(inst))
    return found


def scan_successors(net):
    """Chain terminals reached from a net through buffers and inverters, with the inversions on the way."""
    terminals = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                terminals.append(("port", bterm.getName(), None, inversions))
        for iterm in net.getITerms():
            if not is_input(iterm):
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                terminals.append(("flop", inst.getName(), inst, inversions))
            elif is_lockup(inst) and pin == "D":
                terminals.append(("latch", inst.getName(), inst, inversions))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                terminals.append(("block", f"{inst.getName()}/{pin}", inst, inversions))
            elif is_buffer(inst):
                queue.append((output_net(inst), inversions))
            elif is_inverter(inst):
                queue.append((output_net(inst), inversions + 1))
    return terminals


def check_utilization(report, design, level, settings, blocks, srams):
    block = design.block
    die = design.die
    bottom, top, left, right = (float(value) for value in settings["core_margin"])
    core = (die.xMin() + round(left * design.dbu), die.yMin() + round(bottom * design.dbu),
            die.xMax() - round(right * design.dbu), die.yMax() - round(top * design.dbu))
    if level == "cpnc":
        halo_x = round(float(settings["block_halo_x"][0]) * design.dbu)
        halo_y = round(float(settings["block_halo_y"][0]) * design.dbu)
        partition_top = max(box_of(inst)[3] for inst in blocks)
        region = (core[0], partition_top + halo_y, core[2], core[3])
        if region[1] >= region[3]:
            raise Unreadable("no strip above the partitions")
        area = design.area(region)
        for sram in srams:
            kept = clip(grow(box_of(sram), halo_x, halo_y), region)
            if kept:
                area -= design.area(kept)
        region_name = "strip less SRAMs and halos"
    else:
        region = core
        area = design.area(region)
        region_name = "core"

    cell_area = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or is_fill(inst):
            continue
        master = inst.getMaster()
        cell_area += design.um(master.getWidth()) * design.um(master.getHeight())
    utilization = 100.0 * cell_area / area
    target = TARGETS[level]["utilization"]
    low = target - BELOW_TARGET
    high = target + ABOVE_TARGET
    report.note(f"standard cells {cell_area:.1f} um2 over the {region_name}, {area:.1f} um2")
    report.figure("utilization", utilization, f"{low:.1f} to {high:.1f}% (target {target:.0f}%)",
                  low <= utilization <= high, "%")

    rows = sum(design.area((row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax()))
               for row in block.getRows())
    if rows > 0:
        report.note(f"over the placement rows ({rows:.1f} um2) the cells fill {100.0 * cell_area / rows:.1f}%")


def bank_of_partitions(design, blocks):
    banks = {}
    for inst in blocks:
        iterm = inst.findITerm("bank_clk")
        net = iterm.getNet() if iterm is not None else None
        port = port_source(design, net) if net is not None else None
        match = [re.fullmatch(r"bank_clk(\d)", port)] if port is not None else []
        match = [item for item in match if item]
        if len(match) != 1:
            raise Unreadable(f"partition {inst.getName()} has no bank_clk port of its own")
        banks[int(match[0].group(1))] = inst
    if sorted(banks) != list(range(BANKS)):
        raise Unreadable(f"expected partitions on bank_clk0 to bank_clk3, found {sorted(banks)}")
    return banks


def sram_bank(design, sram, banks):
    """The bank whose raw words an SRAM stores, through buffers, delay cells and registers."""
    partitions = {inst.getName(): bank for bank, inst in banks.items()}
    iterm = sram.findITerm("wdata_in[0]")
    # hold repair may leave a string of buffers on the way
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        source = driver(net) if net is not None else None
        if source is None:
            return None
        inst = source.getInst()
        if inst.getName() in partitions:
            return partitions[inst.getName()]
        iterm = inst.findITerm("D") if is_flop(inst) else inst.findITerm("A")
    return None


def check_blocks(report, design, banks, srams, settings):
    # partitions in a row on the south edge, bank 0 at the west
    boxes = [box_of(banks[bank]) for bank in range(BANKS)]
    in_order = all(boxes[bank][2] <= boxes[bank + 1][0] for bank in range(BANKS - 1))
    one_row = len({box[1] for box in boxes}) == 1
    lowest = all(box[1] < min(box_of(sram)[1] for sram in srams) for box in boxes)
    report.figure("partitions in bank order west to east, in one row under the strip",
                  "yes" if in_order and one_row and lowest else "no", "yes", in_order and one_row and lowest)

    gaps = [design.um(boxes[bank + 1][0] - boxes[bank][2]) for bank in range(BANKS - 1)]
    report.note("channels between partitions: " + ", ".join(f"{gap:.3f} um" for gap in gaps))
    report.figure("widest channel between partitions", max(gaps), f"at most {CHANNEL_LIMIT_UM:.0f} um",
                  max(gaps) <= CHANNEL_LIMIT_UM and min(gaps) >= 0, " um")

    # SRAMs turned R90, pins south, in the strip above their own partition
    good = 0
    for sram in srams:
        bank = sram_bank(design, sram, banks)
        box = box_of(sram)
        faults = []
        if bank is None:
            faults.append("no partition feeds its write data")
        else:
            partition = boxes[bank]
            centre = (box[0] + box[2]) / 2
            if not (partition[0] <= centre <= partition[2] and box[1] >= partition[3]):
                faults.append(f"not above partition {bank}")
        if str(sram.getOrient()) != "R90":
            faults.append(f"turned {sram.getOrient()}")
        pins = [iterm.getBBox() for iterm in sram.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        if not pins:
            faults.append("no signal pins in its LEF")
        elif any(pin.yMin() - box[1] > (box[3] - box[1]) / 4 for pin in pins):
            faults.append("pins not on its south edge")
        if faults:
            report.note(f"{sram.getName()}: {', '.join(faults)}")
        else:
            good += 1
    report.figure("SRAMs turned R90, pins south, above their partition", f"{good} of {len(srams)}",
                  f"{BANKS} of {BANKS}", good == len(srams) == BANKS)


def check_keepouts(report, design, banks, srams, settings, clocks):
    halo_x = round(float(settings["block_halo_x"][0]) * design.dbu)
    halo_y = round(float(settings["block_halo_y"][0]) * design.dbu)
    boxes = [box_of(banks[bank]) for bank in range(BANKS)]
    channels = [(boxes[bank][2], design.die.yMin(), boxes[bank + 1][0], max(box[3] for box in boxes))
                for bank in range(BANKS - 1)]
    halos = [grow(box_of(sram), halo_x, halo_y) for sram in srams]
    in_channels = []
    clock_buffers = 0
    in_halos = []
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = box_of(inst)
        if any(overlaps(box, channel) for channel in channels):
            net = output_net(inst)
            if (is_buffer(inst) or is_inverter(inst)) and net is not None and net.getName() in clocks:
                clock_buffers += 1
            else:
                in_channels.append(inst.getName())
        if any(overlaps(box, halo) for halo in halos):
            in_halos.append(inst.getName())
    report.note(f"clock buffers in the channels: {clock_buffers}")
    if in_channels:
        report.note("in the channels: " + ", ".join(in_channels[:10]))
    report.figure("standard cells in the channels other than clock buffers", len(in_channels), "0",
                  not in_channels)
    if in_halos:
        report.note("in SRAM halos: " + ", ".join(in_halos[:10]))
    report.figure("standard cells in the SRAM halos", len(in_halos), "0", not in_halos)


def pin_side(design, bterm):
    """The die edges that a port's shapes touch, or a reason why there are none."""
    sides = set()
    centres = []
    die = design.die
    for bpin in bterm.getBPins():
        if str(bpin.getPlacementStatus()) not in ("PLACED", "FIRM", "LOCKED", "COVER", "FIXED"):
            return None, [], "unplaced"
        for box in bpin.getBoxes():
            centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
    if not centres:
        return None, [], "no shape"
    if len(sides) != 1:
        return None, centres, "not on one edge" if sides else "inside the die"
    return sides.pop(), centres, ""


def check_pins(report, design, level, banks):
    faults = []
    die = design.die
    middle = (die.xMin() + die.xMax()) / 2
    tolerance = CENTRE_TOLERANCE * (die.xMax() - die.xMin())
    spans = {bank: box_of(inst)[0::2] for bank, inst in banks.items()} if banks else {}
    checked = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, centres, problem = pin_side(design, bterm)
        checked += 1
        if problem:
            faults.append(f"{name} {problem}")
            continue
        bank = None
        if level == "cpnc_bank":
            wanted = "south" if re.match(r"^(adc_|bank_)", name) else "north"
        elif re.match(r"^(adc_data|adc_valid|bank_clk|bank_rst_n)(\d)", name):
            wanted = "south"
            bank = int(re.match(r"^\D+(\d)", name).group(1))
        elif name.startswith("eq_data"):
            wanted = "north"
            bank = (int(re.search(r"\[(\d+)\]", name).group(1)) // 8) % BANKS
        elif name.startswith("eq_"):
            wanted = "north"
        elif re.match(r"^(cfg_|scan_)", name):
            wanted = "west"
        elif name in ("core_clk", "core_rst_n"):
            wanted = "north"
            if any(abs(x - middle) > tolerance for x, _ in centres):
                faults.append(f"{name} off the centre of the north edge")
                continue
        else:
            faults.append(f"{name} is not in the pin plan")
            continue
        if side != wanted:
            faults.append(f"{name} on the {side} edge, planned {wanted}")
        elif bank is not None and not all(spans[bank][0] <= x <= spans[bank][1] for x, _ in centres):
            faults.append(f"{name} not over partition {bank}")
    if faults:
        report.note("pin faults: " + "; ".join(faults[:10]))
    report.note(f"ports checked: {checked}")
    report.figure("ports off their planned edge or place", len(faults), "0", not faults and checked > 0)


def check_layers(report, design, level, settings, def_path):
    top = TARGETS[level]["top_layer"]
    for name in ("signal_layers", "clock_layers"):
        value = settings[name][0]
        highest = layer_range_top(value)
        report.figure(f"{name.replace('_', ' ')} in the flow's settings", value, f"up to M{top}",
                      highest <= top)
    high_pins = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > top:
                    high_pins.append(bterm.getName())
    report.figure(f"signal pins above M{top}", len(high_pins), "0", not high_pins)
    shapes = supply_layer_shapes(def_path)
    if shapes:
        report.note("signal shapes on M8 or M9: " + ", ".join(shapes[:10]))
    report.figure("signal shapes on M8 and M9", len(shapes), "0 (supply only)", not shapes)


def check_scan(report, design, level, require_stitched, banks):
    block = design.block
    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None:
        raise Unreadable("no scan_en port")

    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    scan_flops = [inst for inst in flops if is_scan_flop(inst)]
    resets = [inst for inst in flops if not is_scan_flop(inst) and RESET_SYNC.search(inst.getName())]
    plain = [inst for inst in flops if not is_scan_flop(inst) and inst not in resets]
    falling = [inst for inst in scan_flops if is_falling(inst)]
    report.note(f"scan flops {len(scan_flops)}, {len(falling)} of them on the falling edge, "
                f"reset synchronizer flops {len(resets)}")
    if plain:
        report.note("flops without scan: " + ", ".join(inst.getName() for inst in plain[:10]))
    report.figure("flops without scan, reset synchronizers aside", len(plain), "0", not plain)

    off_enable = [inst.getName() for inst in scan_flops
                  if port_source(design, inst.findITerm("SE").getNet(), through_gates=False) != "scan_en"]
    if off_enable:
        report.note("SE off scan_en: " + ", ".join(off_enable[:10]))
    report.figure("scan flops with SE off scan_en", len(off_enable), "0", not off_enable and scan_flops)

    # domain of each scan flop by the clock port behind its clock pin
    domains = {}
    for inst in scan_flops:
        port = port_source(design, inst.findITerm("CLK").getNet())
        if port is None:
            domains[inst.getName()] = None
        elif port.startswith("bank_clk"):
            domains[inst.getName()] = "bank"
        elif port in ("core_clk", "core_gclk"):
            domains[inst.getName()] = "core"
        else:
            domains[inst.getName()] = None
    unclocked = [name for name, domain in domains.items() if domain is None]
    report.figure("scan flops without a clock port behind them", len(unclocked), "0", not unclocked)

    # partition chains pass the top straight to their partitions
    if level == "cpnc":
        joined = 0
        for chain in range(BANKS * CHAINS_PER_PARTITION):
            bank, port = divmod(chain, CHAINS_PER_PARTITION)
            inst = banks[bank]
            bterm = block.findBTerm(f"scan_in[{chain}]")
            ends = scan_successors(bterm.getNet()) if bterm is not None and bterm.getNet() else []
            if [(kind, name) for kind, name, _, _ in ends] == [("block", f"{inst.getName()}/scan_in[{port}]")]:
                joined += 1
            iterm = inst.findITerm(f"scan_out[{port}]")
            ends = scan_successors(iterm.getNet()) if iterm is not None and iterm.getNet() else []
            if [(kind, name) for kind, name, _, _ in ends] == [("port", f"scan_out[{chain}]")]:
                joined += 1
        total = 2 * BANKS * CHAINS_PER_PARTITION
        report.figure("partition scan ports joined to their top ports", f"{joined} of {total}",
                      f"{total} of {total}", joined == total)

    # stitched chains
    looped = [inst for inst in scan_flops if loops_to_itself(inst)]
    if scan_flops and len(looped) == len(scan_flops):
        message = f"not stitched: every scan flop ({len(looped)}) takes SI from its own QN"
        if require_stitched:
            report.figure("scan chains", message, "stitched", False)
        else:
            report.figure("scan chains", message, "stitched, judged from the stitch stage on", None)
        return

    if level == "cpnc_bank":
        plan = {chain: ("bank" if chain == 0 else "core") for chain in range(CHAINS_PER_PARTITION)}
    else:
        plan = {chain: "core" for chain in TOP_CHAINS}
    # A falling-edge flop straight after a rising-edge one takes its new bit half a cycle later, a
    # copy and no shift stage, so a lock-up latch must stand between them.
    chained = set()
    mixed = []
    wrong_domain = []
    sync_ends = []
    falling_ends = []
    unlatched = []
    misplaced_latches = []
    broken = []
    lengths = {}
    for chain, domain in plan.items():
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm is not None else None
        members = []
        inversions = 0
        latch = None
        end = None
        while net is not None:
            ends = scan_successors(net)
            if len(ends) != 1:
                broken.append(f"chain {chain} forks or stops after {len(members)} flops ({len(ends)} ends)")
                break
            kind, name, inst, steps = ends[0]
            inversions += steps
            if kind == "latch" and latch is None and name not in chained:
                if not members or is_falling(members[-1]):
                    misplaced_latches.append(name)
                latch = inst
                chained.add(name)
                net = inst.findITerm("Q").getNet()
                continue
            if kind == "port":
                if latch is not None:
                    misplaced_latches.append(latch.getName())
                end = name
                break
            if kind != "flop" or name in chained:
                broken.append(f"chain {chain} reaches {name}")
                break
            if latch is not None and not is_falling(inst):
                misplaced_latches.append(latch.getName())
            if is_falling(inst) and latch is None and (not members or not is_falling(members[-1])):
                unlatched.append(name)
            latch = None
            members.append(inst)
            chained.add(name)
            inversions += 1
            net = inst.findITerm("QN").getNet()
        if end != f"scan_out[{chain}]":
            if end is not None:
                broken.append(f"chain {chain} ends on {end}")
            continue
        lengths[chain] = (len(members), inversions % 2)
        chain_domains = {domains.get(inst.getName()) for inst in members}
        if len(chain_domains) > 1:
            mixed.append(chain)
        elif chain_domains and chain_domains != {domain}:
            wrong_domain.append(chain)
        if members and SYNC_FIRST_STAGE.search(members[-1].getName()):
            sync_ends.append(chain)
        if members and (is_falling(members[0]) or is_falling(members[-1])):
            falling_ends.append(chain)

    for chain, (length, polarity) in sorted(lengths.items()):
        report.note(f"chain {chain}: {length} flops, {'inverting' if polarity else 'non-inverting'}")
    if unlatched:
        report.note("falling-edge flops straight after a rising-edge one: " + ", ".join(unlatched[:10]))
    if misplaced_latches:
        report.note("latches elsewhere than between a rising-edge and a falling-edge flop: "
                    + ", ".join(misplaced_latches[:10]))
    if broken:
        report.note("broken chains: " + "; ".join(broken[:10]))
    report.figure("own chains from scan_in to scan_out", f"{len(lengths)} of {len(plan)}",
                  f"{len(plan)} of {len(plan)}", len(lengths) == len(plan) and not broken)
    report.figure("chains mixing clock domains", len(mixed), "0", not mixed)
    report.figure("chains on another domain than planned", len(wrong_domain), "0", not wrong_domain)
    report.figure("chains ending on a synchronizer's first stage", len(sync_ends), "0", not sync_ends)
    report.figure("chains starting or ending on a falling-edge flop", len(falling_ends), "0", not falling_ends)
    report.figure("falling-edge flops in a chain without a lock-up latch ahead", len(unlatched), "0", not unlatched)
    report.figure("lock-up latches elsewhere than between a rising-edge and a falling-edge flop",
                  len(misplaced_latches), "0", not misplaced_latches)
    outside = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    report.figure("scan flops outside every chain", len(outside), "0", not outside)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--require-stitched", action="store_true",
                        help="fail on a layout whose chains are not stitched")
    args = parser.parse_args()

    report = Report("floorplan", args.level, [args.def_path])
    try:
        if not args.lef:
            raise Unreadable("no LEF given")
        for path in [args.def_path] + args.lef:
            if not pathlib.Path(path).is_file():
                raise Unreadable(f"{path} does not exist")
        settings = read_settings(args.level)

        database = odb.dbDatabase.create()
        for path in args.lef:
            library = odb.read_lef(database, path)
            tech = database.getTech()
            if library is None and (tech is None or not tech.getLayers()):
                raise Unreadable(f"{path} could not be read")
        chip = odb.read_def(database.getTech(), args.def_path)
        if chip is None or chip.getBlock() is None:
            raise Unreadable(f"{args.def_path} could not be read")
        block = chip.getBlock()
        if block.getName() != args.level:
            raise Unreadable(f"{args.def_path} holds {block.getName()}, not {args.level}")

        counts = def_counts(args.def_path)
        read = {"COMPONENTS": len(block.getInsts()), "PINS": len(block.getBTerms()),
                "NETS": len([net for net in block.getNets() if not net.isSpecial()]),
                "SPECIALNETS": len([net for net in block.getNets() if net.isSpecial()])}
        for section, count in counts.items():
            if read[section] != count:
                raise Unreadable(f"{args.def_path} declares {count} {section}, the reader made {read[section]}")
        if "COMPONENTS" not in counts or "PINS" not in counts:
            raise Unreadable(f"{args.def_path} has no COMPONENTS or PINS section")

        design = Design(block)
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        if unplaced:
            raise Unreadable(f"{len(unplaced)} instances are not placed, such as {unplaced[:5]}")

        blocks = [inst for inst in block.getInsts() if master_name(inst) == "cpnc_bank"]
        srams = [inst for inst in block.getInsts() if master_name(inst) == "fakeregfile_128x64"]
        banks = {}
        if args.level == "cpnc":
            if len(blocks) != BANKS or len(srams) != BANKS:
                raise Unreadable(f"expected {BANKS} partitions and {BANKS} SRAMs, found {len(blocks)} and {len(srams)}")
            banks = bank_of_partitions(design, blocks)
        elif blocks or srams:
            raise Unreadable("the partition holds blocks")

        check_utilization(report, design, args.level, settings, blocks, srams)
        if args.level == "cpnc":
            clocks = clock_nets(design, ["core_clk"] + [f"bank_clk{bank}" for bank in range(BANKS)])
            check_keepouts(report, design, banks, srams, settings, clocks)
            check_blocks(report, design, banks, srams, settings)
        else:
            report.note("the partition holds no blocks, so it has no channels, halos or macro orientation")
        check_pins(report, design, args.level, banks)
        check_layers(report, design, args.level, settings, args.def_path)
        check_scan(report, design, args.level, args.require_stitched, banks)
    except Unreadable as error:
        return report.fail(str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
