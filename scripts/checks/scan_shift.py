#!/usr/bin/env python3
"""Scan shift through every chain of a stitched level, in two steps around the simulator.

prepare: reads the chain list that the stitch stage writes (build/<level>/scan_chains.txt)
and the stitched netlist, and writes a bench that holds scan_en at 1, runs every clock
together, shifts a pseudo-random pattern into each scan_in and compares each scan_out,
from the chain's length on, with the pattern that went in, complemented for an
inverting chain.

judge: reads the simulator's log and gives one figure a chain.

The chain list gives each chain as a line of key and value pairs after its number,
then its flops one a line with position, name, polarity and clock edge, and a
lock-up latch by name before the falling-edge flop that it feeds:

    chain 2 domain core flops 789 inverting 1
      374 u_capture.views_agreed$_DFFE_PP_ inverted rising
      latch scan_lockup_2
      375 u_capture.u_write_gray_falling_sync.stage2[2]$_DFF_N_ true falling

Every line must be of these forms, and each chain's flop lines must number 1 to flops.
A falling-edge flop straight after a rising-edge one takes its neighbour's new bit half a
cycle later, so it is a copy and no shift stage; behind a lock-up latch, which holds the
bit through the high phase, it is a stage of its own. The bench expects each chain to
shift by its stages, and a copy also fails a figure of its own. The latch passes its bit
without inverting it. A chain must start and end on rising-edge flops, since the bench
drives and samples the chain's ends on the falling edge.
"""

import argparse
import dataclasses
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from cell_models import ModelError, write_models  # noqa: E402
from report import Report  # noqa: E402

CHAINS = {"cpnc_bank": 4, "cpnc": 20}
PATTERN_BITS = 64
SRAM_MODEL = "rtl/macro/fakeregfile_128x64.sv"


class Unreadable(Exception):
    pass


@dataclasses.dataclass
class Chain:
    flops: int
    inverting: bool
    listed: int = 0
    falling: int = 0
    latches: int = 0
    copies: int = 0
    last_edge: str = ""
    latched: bool = False

    @property
    def stages(self):
        return self.flops - self.copies


def read_chains(path):
    """{chain: Chain} from a chain list; every line must parse."""
    chains = {}
    chain = None
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path} line {number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) < 2 or len(words) % 2 != 0 or not words[1].isdigit():
                raise Unreadable(f"{where}: not 'chain N key value ...': {line.strip()}")
            pairs = dict(zip(words[2::2], words[3::2]))
            if not pairs.get("flops", "").isdigit() or pairs.get("inverting") not in ("0", "1"):
                raise Unreadable(f"{where}: no flops count or inverting 0 or 1")
            chain = int(words[1])
            if chain in chains:
                raise Unreadable(f"{where}: chain {chain} listed twice")
            chains[chain] = Chain(int(pairs["flops"]), pairs["inverting"] == "1")
        elif chain is not None and len(words) == 2 and words[0] == "latch":
            current = chains[chain]
            if current.last_edge != "rising" or current.latched:
                raise Unreadable(f"{where}: a lock-up latch stands only between a rising-edge flop and a falling-edge one")
            current.latched = True
            current.latches += 1
        elif (chain is not None and len(words) == 4 and words[0].isdigit() and words[2] in ("true", "inverted")
              and words[3] in ("rising", "falling") and int(words[0]) == chains[chain].listed + 1):
            current = chains[chain]
            edge = words[3]
            if edge == "falling":
                if not current.last_edge:
                    raise Unreadable(f"{where}: chain {chain} starts on a falling-edge flop")
                current.falling += 1
                if current.last_edge == "rising" and not current.latched:
                    current.copies += 1
            elif current.latched:
                raise Unreadable(f"{where}: a lock-up latch stands only between a rising-edge flop and a falling-edge one")
            current.listed += 1
            current.last_edge = edge
            current.latched = False
        else:
            raise Unreadable(f"{where}: neither a chain nor its next flop or lock-up latch: {line.strip()}")
    for chain, current in chains.items():
        if current.listed != current.flops:
            raise Unreadable(f"{path}: chain {chain} lists {current.listed} flops, its line says {current.flops}")
        if current.last_edge == "falling" or current.latched:
            raise Unreadable(f"{path}: chain {chain} ends on a falling-edge flop or a lock-up latch")
    return chains


def level_chains(level, chain_list):
    chains = read_chains(chain_list)
    expected = list(range(CHAINS[level]))
    if sorted(chains) != expected:
        raise Unreadable(f"expected chains {expected[0]} to {expected[-1]}, {chain_list} gives {sorted(chains)}")
    if any(current.flops == 0 for current in chains.values()):
        raise Unreadable("a chain has no flops")
    return chains


def read_ports(path, top):
    """[(direction, width, name)] of the top module of a netlist."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise Unreadable(f"{path} has no module {top}")
    ports = []
    for statement in match.group(1).split(";"):
        found = re.match(r"\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
        if not found:
            continue
        direction, high, low, names = found.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        raise Unreadable(f"module {top} in {path} has no ports")
    return ports


def write_bench(path, top, ports, chains):
    count = len(chains)
    lengths = ", ".join(str(chains[chain].stages) for chain in range(count))
    polarities = ", ".join(str(int(chains[chain].inverting)) for chain in range(count))
    longest = max(current.stages for current in chains.values())
    connections = []
    for direction, width, name in ports:
        if name == "scan_en":
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif "clk" in name:
            value = "clock"
        elif "rst_n" in name:
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name} ({value})")
    text = f"""// generated by scripts/checks/scan_shift.py for the chains of {top}
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {count};
  localparam int PATTERN_BITS = {PATTERN_BITS};
  localparam int LONGEST = {longest};
  localparam int LENGTHS [CHAINS] = '{{{lengths}}};
  localparam bit INVERTING [CHAINS] = '{{{polarities}}};

  // every clock at the shift period, scan_en held high; a chain's length is its shift stages
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clock = !clock;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  bit sent [CHAINS][LONGEST + PATTERN_BITS + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end

    // at the falling edge before rising edge t the pattern's bit t is driven; the chain's
    // last flop shows it after edge t + length - 1, so at falling edge t + length
    for (int t = 0; t <= LONGEST + PATTERN_BITS; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = t - LENGTHS[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[chain][index] ^ INVERTING[chain])) begin
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d LENGTH %0d INVERTING %0d COMPARED %0d MISMATCHES %0d UNKNOWN %0d",
               chain, LENGTHS[chain], INVERTING[chain], compared[chain], mismatches[chain], unknown[chain]);
    end
    $finish;
  end

endmodule
"""
    pathlib.Path(path).write_text(text)


def prepare(args):
    # the judge step reports what was read; this one speaks only when it cannot go on
    report = Report("scan", args.level, [args.netlist, args.chains], announce=False)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "chains.txt").unlink(missing_ok=True)
    try:
        if not pathlib.Path(args.chains).is_file():
            raise Unreadable(f"{args.chains} does not exist: the chains of {args.level} are not stitched yet, "
                             "so there is no stitched netlist to shift through")
        for path in [args.netlist] + ([args.partition_netlist] if args.partition_netlist else []):
            if not pathlib.Path(path).is_file():
                raise Unreadable(f"{path} does not exist")
        chains = level_chains(args.level, args.chains)
        ports = read_ports(args.netlist, args.level)
        names = {name for _, _, name in ports}
        if not {"scan_en", "scan_in", "scan_out"} <= names:
            raise Unreadable(f"{args.netlist}: {args.level} lacks scan_en, scan_in or scan_out")
        models = write_models(work / "cells")
    except (Unreadable, ModelError, OSError) as error:
        return report.fail(str(error))

    write_bench(work / "scan_shift_tb.sv", args.level, ports, chains)
    files = models + [args.netlist]
    if args.partition_netlist:
        files += [args.partition_netlist, SRAM_MODEL]
    files.append(str(work / "scan_shift_tb.sv"))
    (work / "files.f").write_text("".join(path + "\n" for path in files))
    (work / "chains.txt").write_text("".join(
        f"{chain} {current.stages} {int(current.inverting)} {current.flops} {current.falling} {current.copies}\n"
        for chain, current in sorted(chains.items())))
    print(f"scan {args.level}: bench for {len(chains)} chains written to {work}")
    return 0


def judge(args):
    work = pathlib.Path(args.work)
    report = Report("scan", args.level, [args.netlist, args.chains])
    try:
        planned = {}
        listed = {}
        for line in (work / "chains.txt").read_text().splitlines():
            chain, stages, inverting, flops, falling, copies = (int(word) for word in line.split())
            planned[chain] = (stages, inverting)
            listed[chain] = (flops, falling, copies)
    except (OSError, ValueError):
        return report.fail("the bench was not prepared")
    if args.status != 0:
        return report.fail(f"the simulator ended with status {args.status} (see {work / 'sim.log'})")
    try:
        log = (work / "sim.log").read_text()
    except OSError as error:
        return report.fail(str(error))
    results = {}
    pattern = r"^CHAIN (\d+) LENGTH (\d+) INVERTING (\d) COMPARED (\d+) MISMATCHES (\d+) UNKNOWN (\d+)$"
    for match in re.finditer(pattern, log, flags=re.M):
        chain, length, inverting, compared, mismatches, unknown = (int(value) for value in match.groups())
        results[chain] = (length, inverting, compared, mismatches, unknown)
    if sorted(results) != sorted(planned):
        return report.fail(f"the log reports chains {sorted(results)}, the bench had {sorted(planned)}")
    for chain in sorted(planned):
        length, inverting, compared, mismatches, unknown = results[chain]
        if (length, inverting) != planned[chain]:
            return report.fail(f"chain {chain} was simulated with another length or polarity")
        flops, falling, copies = listed[chain]
        polarity = "inverting" if inverting else "non-inverting"
        if falling:
            shape = f"{flops} flops, {falling} on the falling edge, {length} stages"
        else:
            shape = f"{flops} flops"
        good = compared - mismatches - unknown
        report.figure(f"chain {chain} ({shape}, {polarity}) bits out as shifted in",
                      f"{good} of {compared}", f"{PATTERN_BITS} of {PATTERN_BITS}",
                      compared == PATTERN_BITS and good == compared)
    falling = sum(value[1] for value in listed.values())
    copies = sum(value[2] for value in listed.values())
    report.figure(f"falling-edge flops without a lock-up latch ahead, of {falling}", copies, "0", copies == 0)
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--partition-netlist", help="at the top: the partition's stitched netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--status", type=int, default=0, help="judge: the simulator's exit status")
    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
