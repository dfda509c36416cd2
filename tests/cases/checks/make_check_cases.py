#!/usr/bin/env python3
"""Write the small layouts and traces on which the project's checks are tested.

Each case is written for the tests in tests/checks, and says so in its first line.
The good cases keep to the specification, and each bad one breaks one rule. Run from
the project's root; tests/checks/test_cases.py fails when a committed file differs.

    python3 tests/cases/checks/make_check_cases.py
"""

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
DBU = 1000

# flow settings that the floorplan check reads from flow/<level>/setup.tcl
BANK_MARGIN = (1.08, 1.08, 0.432, 0.432)
TOP_MARGIN = (0.54, 1.08, 0.432, 0.432)
HALO = 2.16

AREA = {"SDFHx1_ASAP7_75t_R": 1.35 * 0.27, "SDFLx1_ASAP7_75t_R": 1.35 * 0.27, "DLLx1_ASAP7_75t_R": 0.81 * 0.27,
        "BUFx2_ASAP7_75t_R": 0.27 * 0.27, "INVx1_ASAP7_75t_R": 0.162 * 0.27,
        "BUFx16f_ASAP7_75t_R": 1.188 * 0.27, "TIELOx1_ASAP7_75t_R": 0.162 * 0.27,
        "TAPCELL_ASAP7_75t_R": 0.108 * 0.27}


def dbu(value):
    return int(round(value * DBU))


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Layout:
    def __init__(self, design, width, height, comment):
        self.design = design
        self.width = width
        self.height = height
        self.comment = comment
        self.components = []
        self.pins = []
        self.nets = {}

    def cell(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append((name, master, x, y, orient, status))

    def pin(self, name, direction, side, along, layer="M5", use="SIGNAL"):
        self.pins.append((name, direction, side, along, layer, use))
        self.connect(name, "PIN", name)

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def cell_area(self):
        return sum(AREA.get(master, 0.0) for _, master, *_ in self.components)

    def text(self):
        lines = [f"# {self.comment}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f"DESIGN {self.design} ;", f"UNITS DISTANCE MICRONS {DBU} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, master, x, y, orient, status in self.components:
            lines.append(f"    - {escape(name)} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.pins)} ;"]
        for name, direction, side, along, layer, use in self.pins:
            if side == "south":
                location = (along, 0.0)
            elif side == "north":
                location = (along, self.height)
            elif side == "west":
                location = (0.0, along)
            else:
                location = (self.width, along)
            lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}",
                      f"      + PORT",
                      f"        + LAYER {layer} ( -12 -42 ) ( 12 42 )",
                      f"        + PLACED ( {dbu(location[0])} {dbu(location[1])} ) N ;"]
        lines += ["END PINS", f"NETS {len(self.nets)} ;"]
        for net, terminals in self.nets.items():
            ends = " ".join(f"( {inst if inst == 'PIN' else escape(inst)} {pin} )" for inst, pin in terminals)
            lines.append(f"    - {net} {ends} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


def core_box(width, height, margin):
    bottom, top, left, right = margin
    return left, bottom, width - right, height - top


# partition: eight scan flops in four chains, chain 0 on bank_clk, and a falling-edge flop in
# chain 1; $_DFF_N_ names a falling-edge flop
BANK_FLOPS = [
    # chain, name, clock
    (0, "u_capture.input_valid$_DFF_P_", "bank_clk"),
    (0, "u_capture.write_gray[0]$_DFF_P_", "bank_clk"),
    (1, "u_capture.read_valid$_DFF_P_", "core_clk"),
    (1, "u_capture.u_write_gray_falling_sync.stage2[0]$_DFF_N_", "core_clk"),
    (1, "u_capture.raw_valid$_DFF_P_", "core_clk"),
    (2, "u_estimator.valid$_DFF_P_", "core_gclk"),
    (3, "u_corrector.valid[0]$_DFF_P_", "core_gclk"),
    (3, "u_corrector.valid[1]$_DFF_P_", "core_gclk"),
]


def falling(name):
    return name.endswith("$_DFF_N_")


def bank_layout(comment, stitched=True, pin_sides=None, flops=None, extra_cells=0, se_tied=None,
                pin_layer=None, lockup=True):
    flops = flops or BANK_FLOPS
    pin_sides = pin_sides or {}
    width, height = 6.8, 3.24
    layout = Layout("cpnc_bank", width, height, comment)
    left, bottom, right, top = core_box(width, height, BANK_MARGIN)

    ports = [("bank_clk", "INPUT", "south"), ("adc_valid", "INPUT", "south"), ("bank_rst_n", "INPUT", "south"),
             ("core_clk", "INPUT", "north"), ("core_gclk", "INPUT", "north"), ("scan_en", "INPUT", "north"),
             ("raw_valid", "OUTPUT", "north")]
    ports += [(f"scan_in[{chain}]", "INPUT", "north") for chain in range(4)]
    ports += [(f"scan_out[{chain}]", "OUTPUT", "north") for chain in range(4)]
    for index, (name, direction, side) in enumerate(ports):
        side = pin_sides.get(name, side)
        layer = pin_layer if pin_layer and name == "raw_valid" else "M5"
        layout.pin(name, direction, side, left + 0.3 + 0.4 * index, layer=layer)

    # flops in two rows inside the core
    for index, (chain, name, clock) in enumerate(flops):
        x = left + (index % 3) * 1.5
        y = bottom + (index // 3) * 0.27
        layout.cell(name, "SDFLx1_ASAP7_75t_R" if falling(name) else "SDFHx1_ASAP7_75t_R", x, y)
        layout.connect(clock, name, "CLK")
        layout.connect(se_tied if se_tied and index == 4 else "scan_en", name, "SE")
        layout.connect(f"d_{index}", name, "D")
    if se_tied:
        layout.cell("scan_enable_tie", "TIELOx1_ASAP7_75t_R", left, bottom + 0.81)
        layout.connect(se_tied, "scan_enable_tie", "L")
    layout.connect("adc_valid", "raw_valid_inverter", "A")
    layout.cell("raw_valid_inverter", "INVx1_ASAP7_75t_R", left + 4.5, bottom)
    layout.connect("raw_valid", "raw_valid_inverter", "Y")

    # chains: scan_in, a buffer, the flops QN to SI, a buffer, scan_out; a lock-up latch on the
    # falling flop's clock between a rising flop and a falling one
    clocks = {name: clock for _, name, clock in flops}
    for chain in range(4):
        members = [name for member_chain, name, _ in flops if member_chain == chain]
        buffer_in = f"scan_in_buffer_{chain}"
        buffer_out = f"scan_out_buffer_{chain}"
        layout.cell(buffer_in, "BUFx2_ASAP7_75t_R", left + 4.5 + 0.27 * chain, bottom + 0.27)
        layout.cell(buffer_out, "BUFx2_ASAP7_75t_R", left + 4.5 + 0.27 * chain, bottom + 0.54)
        layout.connect(f"scan_in[{chain}]", buffer_in, "A")
        net = f"scan_in_buffered_{chain}"
        layout.connect(net, buffer_in, "Y")
        previous = None
        for name in members:
            if stitched and lockup and previous and not falling(previous) and falling(name):
                latch = f"scan_lockup_{chain}"
                layout.cell(latch, "DLLx1_ASAP7_75t_R", left + 3.0, bottom + 0.54)
                layout.connect(net, latch, "D")
                layout.connect(clocks[name], latch, "CLK")
                net = f"{latch}_out"
                layout.connect(net, latch, "Q")
            previous = name
            qn = name.split("$")[0].replace(".", "_").replace("[", "_").replace("]", "") + "_qn"
            layout.connect(qn if not stitched else net, name, "SI")
            layout.connect(qn, name, "QN")
            net = qn
        if stitched:
            layout.connect(net, buffer_out, "A")
        layout.connect(f"scan_out[{chain}]", buffer_out, "Y")

    for index in range(extra_cells):
        name = f"extra_{index}"
        layout.cell(name, "BUFx16f_ASAP7_75t_R", left + (index % 4) * 1.2, bottom + 0.81)
    return layout


def bank_cases():
    folder = HERE / "floorplan"
    folder.mkdir(exist_ok=True)
    written = "written for the floorplan check's test: "
    cases = {
        "bank_good.def": bank_layout(written + "a partition that keeps every rule"),
        "bank_unstitched.def": bank_layout(written + "a partition before its chains are stitched", stitched=False),
        "bank_crowded.def": bank_layout(written + "a partition filled over its utilization cap", extra_cells=3),
        "bank_pin_side.def": bank_layout(written + "a partition with adc_valid on the north edge",
                                         pin_sides={"adc_valid": "north"}),
        "bank_pin_layer.def": bank_layout(written + "a partition with raw_valid's pin on M6", pin_layer="M6"),
        "bank_scan_enable.def": bank_layout(written + "a partition with one scan flop's SE tied low",
                                            se_tied="scan_enable_low"),
    }
    mixed = list(BANK_FLOPS)
    mixed[3] = (1, mixed[3][1], "bank_clk")
    cases["bank_mixed_chain.def"] = bank_layout(written + "a partition whose chain 1 takes a bank_clk flop",
                                                flops=mixed)
    cases["bank_no_lockup.def"] = bank_layout(written + "a partition whose chain 1 has no lock-up latch ahead of "
                                              "its falling-edge flop", lockup=False)
    falling_end = list(BANK_FLOPS)
    falling_end[7] = (3, "u_capture.u_write_gray_falling_sync.stage2[1]$_DFF_N_", "core_clk")
    cases["bank_falling_end.def"] = bank_layout(written + "a partition whose chain 3 ends on a falling-edge flop",
                                                flops=falling_end)
    sync_end = list(BANK_FLOPS)
    sync_end[7] = (3, "u_capture.u_write_gray_sync.stage1[0]$_DFF_P_", "core_gclk")
    cases["bank_sync_end.def"] = bank_layout(written + "a partition whose chain 3 ends on a synchronizer's "
                                             "first stage", flops=sync_end)
    for name, layout in cases.items():
        (folder / name).write_text(layout.text())
    return [folder / name for name in cases]


# top: four small partitions, their SRAMs in the strip, own chains 16 to 19
TOP_BANK_WIDTH = 36.0
TOP_BANK_HEIGHT = 10.0
SIDE = 1.296
SOUTH = 2.16
CHANNEL = 4.32
SRAM_WIDTH = 33.6
SRAM_HEIGHT = 8.36


def partition_lef():
    pins = [("bank_clk", "INPUT", "CLOCK", "south", 2.0), ("adc_valid", "INPUT", "SIGNAL", "south", 4.0),
            ("core_clk", "INPUT", "CLOCK", "north", 2.0), ("scan_en", "INPUT", "SIGNAL", "north", 4.0),
            ("raw_data[0]", "OUTPUT", "SIGNAL", "north", 6.0)]
    pins += [(f"scan_in[{port}]", "INPUT", "SIGNAL", "north", 8.0 + port) for port in range(4)]
    pins += [(f"scan_out[{port}]", "OUTPUT", "SIGNAL", "north", 12.0 + port) for port in range(4)]
    lines = ["# written for the floorplan check's test: a small abstract of the partition", "VERSION 5.8 ;",
             'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO cpnc_bank", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {TOP_BANK_WIDTH} BY {TOP_BANK_HEIGHT} ;"]
    for name, direction, use, side, x in pins:
        y0, y1 = (0.0, 0.1) if side == "south" else (TOP_BANK_HEIGHT - 0.1, TOP_BANK_HEIGHT)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT {x:.3f} {y0:.3f} {x + 0.024:.3f} {y1:.3f} ;", "    END",
                  f"  END {name}"]
    lines += ["END cpnc_bank", "END LIBRARY", ""]
    (HERE / "floorplan" / "cpnc_bank.lef").write_text("\n".join(lines))
    return HERE / "floorplan" / "cpnc_bank.lef"


def top_layout(comment, shift_bank3=0.0, sram_orient=None, channel_cell=False, halo_cell=False,
               swap_banks=False, pin_sides=None):
    pin_sides = pin_sides or {}
    width = 2 * SIDE + 4 * TOP_BANK_WIDTH + 3 * CHANNEL + 2.0 + shift_bank3
    height = SOUTH + TOP_BANK_HEIGHT + HALO + HALO + SRAM_HEIGHT + TOP_MARGIN[1]
    layout = Layout("cpnc", width, height, comment)
    left, bottom, right, top = core_box(width, height, TOP_MARGIN)

    positions = [SIDE + bank * (TOP_BANK_WIDTH + CHANNEL) for bank in range(4)]
    positions[3] += shift_bank3
    instance_x = {bank: positions[bank] for bank in range(4)}
    if swap_banks:
        instance_x[1], instance_x[2] = positions[2], positions[1]

    for bank in range(4):
        name = f"u_bank{bank}"
        layout.cell(name, "cpnc_bank", instance_x[bank], SOUTH, status="FIXED")
        layout.connect(f"bank_clk{bank}", name, "bank_clk")
        layout.connect(f"adc_valid{bank}", name, "adc_valid")
        layout.connect("core_clk_buffered", name, "core_clk")
        layout.connect("scan_en", name, "scan_en")
        layout.connect(f"raw_data_{bank}", name, "raw_data[0]")
        for port in range(4):
            layout.connect(f"scan_in[{4 * bank + port}]", name, f"scan_in[{port}]")
            layout.connect(f"scan_out[{4 * bank + port}]", name, f"scan_out[{port}]")

        sram = f"u_deskew.u_sram{bank}.u_macro"
        orient = sram_orient if sram_orient and bank == 2 else "W"
        layout.cell(sram, "fakeregfile_128x64", positions[bank] + 1.2, top - SRAM_HEIGHT, orient=orient,
                    status="FIXED")
        layout.connect(f"raw_data_{bank}", sram, "wdata_in[0]")

    # pins by the plan
    for bank in range(4):
        layout.pin(f"bank_clk{bank}", "INPUT", "south", instance_x[bank] + 2.0, use="CLOCK")
        layout.pin(f"adc_valid{bank}", "INPUT", "south", instance_x[bank] + 4.0)
        layout.pin(f"eq_data[{8 * bank}]", "OUTPUT", "north", positions[bank] + 10.0)
    layout.pin("eq_valid", "OUTPUT", "north", positions[0] + 12.0)
    layout.pin("core_clk", "INPUT", "north", width / 2 - 0.5, use="CLOCK")
    layout.pin("core_rst_n", "INPUT", "north", width / 2 + 0.5)
    west = ["cfg_in_valid", "scan_en"] + [f"scan_in[{chain}]" for chain in range(20)] + \
           [f"scan_out[{chain}]" for chain in range(20)]
    for index, name in enumerate(west):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        side = pin_sides.get(name, "west")
        along = SOUTH + TOP_BANK_HEIGHT + HALO + 0.2 * index if side == "west" else 20.0 + index
        layout.pin(name, direction, side, along)

    # the core clock buffered in the first channel, then the top's own flops, one chain each
    channel_x = positions[0] + TOP_BANK_WIDTH + 1.0
    layout.cell("clkbuf_core", "BUFx2_ASAP7_75t_R", channel_x, 5.0)
    layout.connect("core_clk", "clkbuf_core", "A")
    layout.connect("core_clk_buffered", "clkbuf_core", "Y")
    strip_bottom = SOUTH + TOP_BANK_HEIGHT + HALO
    gap_x = [positions[bank] + 36.96 + 0.1 for bank in range(3)] + [positions[3] + 36.96 + 0.1]
    for index, chain in enumerate(range(16, 20)):
        name = f"u_output.valid[{index}]$_DFF_P_"
        layout.cell(name, "SDFHx1_ASAP7_75t_R", gap_x[3], strip_bottom + 0.3 + 0.3 * index)
        layout.connect("core_clk_buffered", name, "CLK")
        layout.connect("scan_en", name, "SE")
        layout.connect("cfg_in_valid", name, "D")
        layout.connect(f"scan_in[{chain}]", name, "SI")
        layout.connect(f"scan_out[{chain}]", name, "QN")

    # logic in the gaps between the SRAM halos, to the planned utilization
    for index in range(150):
        x = gap_x[index % 4]
        y = strip_bottom + 1.5 + 0.27 * ((index // 4) % 30)
        layout.cell(f"logic_{index}", "BUFx16f_ASAP7_75t_R", min(x, right - 1.2), y)
    if channel_cell:
        layout.cell("stray_logic", "BUFx16f_ASAP7_75t_R", positions[1] + TOP_BANK_WIDTH + 1.0, 6.0)
    if halo_cell:
        layout.cell("halo_logic", "BUFx16f_ASAP7_75t_R", positions[2] + 10.0, top - SRAM_HEIGHT - 1.0)
    return layout


def top_cases():
    folder = HERE / "floorplan"
    written = "written for the floorplan check's test: "
    cases = {
        "top_good.def": top_layout(written + "a top that keeps every rule"),
        "top_wide_channel.def": top_layout(written + "a top whose last channel is 12.32 um wide", shift_bank3=8.0),
        "top_sram_turned.def": top_layout(written + "a top whose third SRAM is not turned", sram_orient="N"),
        "top_channel_cell.def": top_layout(written + "a top with a logic cell in a channel", channel_cell=True),
        "top_halo_cell.def": top_layout(written + "a top with a logic cell in an SRAM halo", halo_cell=True),
        "top_bank_order.def": top_layout(written + "a top with partitions 1 and 2 swapped", swap_banks=True),
        "top_pin_side.def": top_layout(written + "a top with cfg_in_valid on the north edge",
                                       pin_sides={"cfg_in_valid": "north"}),
    }
    for name, layout in cases.items():
        (folder / name).write_text(layout.text())
    return [folder / name for name in cases]


# four-state traces: clock period 2 ns, reset for 10 cycles
def vcd_case(name, comment, dark=250, lit=150, unknown_at=None, lit_at_all=True, bad_line=False):
    lines = [f"$comment {comment} $end", "$timescale 1ns $end", "$scope module cpnc_fourstate_tb $end",
             "$var reg 1 ! core_clk $end", "$var reg 1 \" core_rst_n $end", "$var reg 4 # adc_valid [3:0] $end",
             "$var reg 1 $ eq_valid $end", "$var reg 1 % cfg_in_ready $end", "$var reg 1 & cfg_out_valid $end",
             "$upscope $end", "$enddefinitions $end", "$dumpvars", "0!", "0\"", "b0 #", "x$", "x%", "x&", "$end"]
    reset_cycles = 10
    total = reset_cycles + dark + (lit if lit_at_all else 0)
    for cycle in range(total):
        time = 2 * cycle
        changes = ["1!"]
        if cycle == 3:
            changes += ["0$", "0%", "0&"]
        if cycle == reset_cycles:
            changes += ["1\""]
        if cycle == reset_cycles + 5:
            changes += ["1%"]
        if cycle == reset_cycles + 20:
            changes += ["0%", "1&"]
        if cycle == reset_cycles + 22:
            changes += ["0&", "1%"]
        if lit_at_all and cycle == reset_cycles + dark:
            changes += ["b1111 #"]
        if lit_at_all and cycle == reset_cycles + dark + 60:
            changes += ["1$"]
        if unknown_at is not None and cycle == unknown_at:
            changes += ["x$"]
        if unknown_at is not None and cycle == unknown_at + 1:
            changes += ["1$" if cycle > reset_cycles + dark + 60 else "0$"]
        if bad_line and cycle == 50:
            changes += ["?%"]
        lines.append(f"#{time}")
        lines += changes
        lines += [f"#{time + 1}", "0!"]
    lines.append("")
    path = HERE / "fourstate" / name
    path.write_text("\n".join(lines))
    return path


def fourstate_cases():
    (HERE / "fourstate").mkdir(exist_ok=True)
    written = "written for the four-state check's test:"
    return [
        vcd_case("good.vcd", f"{written} controls known from the reset on, dark and then lit"),
        vcd_case("unknown_eq_valid.vcd", f"{written} eq_valid unknown for one cycle while lit", unknown_at=300),
        vcd_case("short_dark.vcd", f"{written} the channel lit 100 cycles after the reset", dark=100),
        vcd_case("never_lit.vcd", f"{written} the channel dark to the end", lit_at_all=False),
        vcd_case("bad_value.vcd", f"{written} a value change that the format does not allow", bad_line=True),
    ]


# flat timing measurements, as scripts/checks/clocks.tcl prints them
def clock_measures(mode, corner, gray_spread=40.0, gclk_late=None, finished=True):
    scale = 1.0 if corner == "ss" else 0.6
    lines = [f"# written for the clocks check's test: {mode} mode at {corner}", "measure partition_exceptions 24",
             f"measure setup_slack {12.5 * scale}", f"measure hold_slack {9.0 * scale}"]
    if mode == "func":
        lines += ["measure core_clk_flops 12650", f"measure core_clk_insertion {410.0 * scale}",
                  f"measure core_clk_skew {62.0 * scale}"]
        for bank in range(4):
            lines += [f"measure bank_clk{bank}_flops 594", f"measure bank_clk{bank}_insertion {180.0 * scale}",
                      f"measure bank_clk{bank}_skew {21.0 * scale}"]
        for bank in range(4):
            spread = gray_spread if bank == 2 else 40.0
            lines += [f"measure gray{bank}_bits 3", f"measure gray{bank}_delay {150.0 * scale}",
                      f"measure gray{bank}_spread {spread * scale}"]
        for bank in range(4):
            late = gclk_late if gclk_late is not None and bank == 3 else -10.0 * scale
            lines += [f"measure gclk{bank}_early {-25.0 * scale}", f"measure gclk{bank}_late {late}"]
    if finished:
        lines.append("measure done 1")
    return "\n".join(lines) + "\n"


# the partition's core_gclk pairs, set as constraints/cpnc_bank.sdc sets them
def clock_constraints():
    path = HERE / "clocks" / "gclk.sdc"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("""# written for the clocks check's test: core_gclk pairs of slow -20 and 15, fast -12 and 8
source /opt/signoff/sdc.tcl
set gclk_offset -20.0
set gclk_spread 16.0
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
  set gclk_offset -20.0
  set gclk_spread 15.0
} elseif {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set gclk_offset -12.0
  set gclk_spread 8.0
}
set_clock_latency -source $gclk_offset [get_clocks core_gclk]
""")
    return path


def clock_cases():
    cases = {"good": {}, "gray_spread": {("func", "ss"): {"gray_spread": 260.0}},
             "gclk_late": {("func", "ss"): {"gclk_late": 2.0}},
             "unfinished": {("func", "ff"): {"finished": False}}}
    written = [clock_constraints()]
    for case, changes in cases.items():
        folder = HERE / "clocks" / case
        folder.mkdir(parents=True, exist_ok=True)
        for mode in ("func", "shift"):
            for corner in ("ss", "ff"):
                path = folder / f"{mode}_{corner}.log"
                path.write_text(clock_measures(mode, corner, **changes.get((mode, corner), {})))
                written.append(path)
    return written


# power reports, as scripts/checks/power.tcl writes them, and the bench's last line
def power_report(sequential, combinational, clock, macro, unannotated=0):
    rows = {"Sequential": sequential, "Combinational": combinational, "Clock": clock, "Macro": macro, "Pad": 0.0}
    total = sum(rows.values())
    lines = ["# written for the power check's test", "vcd         496742", f"unannotated {unannotated:5d}",
              "Group                  Internal  Switching    Leakage      Total",
              "                          Power      Power      Power      Power (Watts)",
              "-" * 64]
    for group, value in list(rows.items()) + [("Total", total)]:
        if group == "Total":
            lines.append("-" * 64)
        share = 100.0 * value / total
        lines.append(f"{group:<20} {0.8 * value:.4e} {0.15 * value:.4e} {0.05 * value:.4e} {value:.4e} {share:5.1f}%")
    lines.append("")
    return "\n".join(lines)


def power_cases():
    cases = {
        "good": {"dark": (4.0e-3, 1.5e-3, 1.2e-3, 0.5e-3), "unannotated": 0},
        "idle_high": {"dark": (8.0e-3, 3.0e-3, 2.5e-3, 0.5e-3), "unannotated": 0},
        "unannotated": {"dark": (4.0e-3, 1.5e-3, 1.2e-3, 0.5e-3), "unannotated": 60000},
    }
    written = []
    for case, settings in cases.items():
        folder = HERE / "power" / case
        for run, valid in (("dark", 0), ("workload", 1)):
            (folder / run).mkdir(parents=True, exist_ok=True)
            log = folder / run / "sim.log"
            log.write_text(f"written for the power check's test: the bench's {run} run\n"
                           f"window of 500 cycles from 372516, eq_valid {valid}\n")
            written.append(log)
            for corner, scale in (("ss", 1.0), ("tt", 1.1)):
                values = settings["dark"] if run == "dark" else (30.0e-3, 15.0e-3, 7.0e-3, 24.8e-3)
                values = [value * scale for value in values]
                path = folder / f"{run}_{corner}.rpt"
                path.write_text(power_report(*values, unannotated=settings["unannotated"]))
                written.append(path)
    return written


def main():
    written = bank_cases() + [partition_lef()] + top_cases() + fourstate_cases() + clock_cases() + power_cases()
    for path in written:
        print(path.relative_to(HERE.parents[2]))


if __name__ == "__main__":
    main()
