include = "signoff/cpnc.limits.toml"
name = "cpnc_eco4"
design = "designs/cpnc_eco4.json"

[files]
synth = "build/eco4_flow/cpnc/synth.v"
def = "build/eco4_flow/cpnc/final.def"
gds = "build/eco4_flow/cpnc/final.gds"

# Bumps: each rail's every 50 um in both directions on its own M9 straps, VDD at x = 16.932 + 50i and
# VSS at x = 29.432 + 50i, in rows at y = 25, 75 and 125, so a VDD and a VSS bump stand
# within 25 um of each SRAM. Each bump is its pad's footprint on the strap: points 7.5 um either side.
[power]
sources.VDD = [
  ["M9", 16.932, 17.5], ["M9", 16.932, 25.0], ["M9", 16.932, 32.5],
  ["M9", 16.932, 67.5], ["M9", 16.932, 75.0], ["M9", 16.932, 82.5],
  ["M9", 16.932, 117.5], ["M9", 16.932, 125.0], ["M9", 16.932, 132.5],
  ["M9", 66.932, 17.5], ["M9", 66.932, 25.0], ["M9", 66.932, 32.5],
  ["M9", 66.932, 67.5], ["M9", 66.932, 75.0], ["M9", 66.932, 82.5],
  ["M9", 66.932, 117.5], ["M9", 66.932, 125.0], ["M9", 66.932, 132.5],
  ["M9", 116.932, 17.5], ["M9", 116.932, 25.0], ["M9", 116.932, 32.5],
  ["M9", 116.932, 67.5], ["M9", 116.932, 75.0], ["M9", 116.932, 82.5],
  ["M9", 116.932, 117.5], ["M9", 116.932, 125.0], ["M9", 116.932, 132.5],
  ["M9", 166.932, 17.5], ["M9", 166.932, 25.0], ["M9", 166.932, 32.5],
  ["M9", 166.932, 67.5], ["M9", 166.932, 75.0], ["M9", 166.932, 82.5],
  ["M9", 166.932, 117.5], ["M9", 166.932, 125.0], ["M9", 166.932, 132.5],
  ["M9", 216.932, 17.5], ["M9", 216.932, 25.0], ["M9", 216.932, 32.5],
  ["M9", 216.932, 67.5], ["M9", 216.932, 75.0], ["M9", 216.932, 82.5],
  ["M9", 216.932, 117.5], ["M9", 216.932, 125.0], ["M9", 216.932, 132.5],
  ["M9", 266.932, 17.5], ["M9", 266.932, 25.0], ["M9", 266.932, 32.5],
  ["M9", 266.932, 67.5], ["M9", 266.932, 75.0], ["M9", 266.932, 82.5],
  ["M9", 266.932, 117.5], ["M9", 266.932, 125.0], ["M9", 266.932, 132.5],
]
sources.VSS = [
  ["M9", 29.432, 17.5], ["M9", 29.432, 25.0], ["M9", 29.432, 32.5],
  ["M9", 29.432, 67.5], ["M9", 29.432, 75.0], ["M9", 29.432, 82.5],
  ["M9", 29.432, 117.5], ["M9", 29.432, 125.0], ["M9", 29.432, 132.5],
  ["M9", 79.432, 17.5], ["M9", 79.432, 25.0], ["M9", 79.432, 32.5],
  ["M9", 79.432, 67.5], ["M9", 79.432, 75.0], ["M9", 79.432, 82.5],
  ["M9", 79.432, 117.5], ["M9", 79.432, 125.0], ["M9", 79.432, 132.5],
  ["M9", 129.432, 17.5], ["M9", 129.432, 25.0], ["M9", 129.432, 32.5],
  ["M9", 129.432, 67.5], ["M9", 129.432, 75.0], ["M9", 129.432, 82.5],
  ["M9", 129.432, 117.5], ["M9", 129.432, 125.0], ["M9", 129.432, 132.5],
  ["M9", 179.432, 17.5], ["M9", 179.432, 25.0], ["M9", 179.432, 32.5],
  ["M9", 179.432, 67.5], ["M9", 179.432, 75.0], ["M9", 179.432, 82.5],
  ["M9", 179.432, 117.5], ["M9", 179.432, 125.0], ["M9", 179.432, 132.5],
  ["M9", 229.432, 17.5], ["M9", 229.432, 25.0], ["M9", 229.432, 32.5],
  ["M9", 229.432, 67.5], ["M9", 229.432, 75.0], ["M9", 229.432, 82.5],
  ["M9", 229.432, 117.5], ["M9", 229.432, 125.0], ["M9", 229.432, 132.5],
]

[[mode]]
name = "func"
sdc = ["constraints/cpnc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpnc.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "cpnc_bank"
lef = "build/cpnc_bank_eco3/views/cpnc_bank.lef"
gds = "build/cpnc_bank_eco3/final.gds"
lib = { slow = "build/cpnc_bank_eco3/views/cpnc_bank_ss.lib", typical = "build/cpnc_bank_eco3/views/cpnc_bank_tt.lib", fast = "build/cpnc_bank_eco3/views/cpnc_bank_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the reset synchronizer stays out of the scan chains, so shift keeps the functional structure"

[[crossing]]
scheme = "other"
from = ["bank_rst_n*"]
reason = "raw bank resets go straight to the partition pins; each partition synchronizes its own on bank_clk and core_clk, and its sign-off checks that structure as a reset crossing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Release 1.3.4 lays the top out again from its patched RTL with the frozen flow, over release
# 1.3.3's partition. Only the outline, the ports and the pins are kept, from release 1.3's top,
# which releases 1.3.1 to 1.3.3 kept as they were.
[frozen]
start = "build/cpnc/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the deskew fix changes the next-state logic of every training flag flop beside the SRAMs, more than the top's spares carry, so the top is a new run of its flow; the partitions and the equalizer, ADC and configuration interfaces must see the same die, ports and pins as in releases 1.3 to 1.3.3"

[[fault]]
name = "run_moves_a_pin"
build = "python3 scripts/eco/fault_pin.py build/eco4_flow/cpnc/final.def"
fails = "frozen"

# the status runs of the patched testbench at further bank clock phases, and the realign run,
# since the design's bench holds its limit of twelve runs
[[extra_bench]]
top = "cpnc_tb"
files = ["build/eco4/src/tb/cpnc_tb_pkg.sv", "build/eco4/src/tb/cpnc_tb.sv"]
plusargs = [
  "+test=realign +period_ns=0.8889 +phase0=300",
  "+test=status +drift_ps=0 +phase0=0 +phase1=310 +phase2=555 +phase3=777",
  "+test=status +drift_ps=0 +phase0=111 +phase1=444 +phase2=666 +phase3=888",
  "+test=status +drift_ps=0 +phase0=222 +phase1=600 +phase2=50 +phase3=700",
  "+test=status +drift_ps=0 +phase0=400 +phase1=150 +phase2=820 +phase3=30",
]
