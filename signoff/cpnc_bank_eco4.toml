include = "signoff/cpnc_bank.limits.toml"
name = "cpnc_bank_eco4"
design = "designs/cpnc_bank_eco4.json"
related_clocks = [["core_clk", "core_gclk"]]

[files]
synth = "build/cpnc_bank_eco3/synth.v"
def = "build/cpnc_bank_eco3/final.def"
gds = "build/cpnc_bank_eco3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpnc_bank.sdc", "constraints/cpnc_bank_eco3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpnc_bank.sdc", "constraints/cpnc_bank_eco3.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latch between a rising-edge flop and the falling-edge pointer synchronizer flops, so that each falling flop shifts as a stage of its own; it feeds scan inputs alone"

# the top's own models, for the bench that tests the partition in place
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[timing.port]]
name = ["bank_clk", "core_clk", "core_gclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bank_rst_n"]
driver = "BUFx2_ASAP7_75t_R"   # asynchronous: bounded by set_max_delay, no port delay

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.310]        # after bank_clk at its pin; the top's wires to the partition are short and matched
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "smp_*", "cor_*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.600]        # the top's register and wire, up to the wrap buses across the die
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["raw_*", "est_*", "act", "out_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.600]       # the top's wire and the setup of its register or SRAM; for out_* its wire to eq_data and the equalizer's 440 ps
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.650]        # the top's 490 ps and its wire from the west edge
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.720]       # the top's 440 ps and its wire to the west edge, about 160 ps from bank 3
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray*"]
reason = "Gray write pointer of the elastic buffer, one bit changes per bank cycle"

[[crossing]]
scheme = "qualified"
from = ["u_capture.entry_data*", "u_capture.entry_valid*"]
reason = "an entry is read only after the synchronized write pointer shows it written"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.activity*"]
reason = "activity level, held for two bank cycles or more"

[[crossing]]
scheme = "synchroniser"
from = ["u_bank_reset_sync.stage2*"]
reason = "the bank copy of the reset releases the core copy through its first two flops; a level that holds for two bank cycles or more"

[[crossing]]
scheme = "reset"
from = ["bank_rst_n"]
modes = ["func"]
reason = "raw bank reset, released through a reset synchronizer on each clock"

[[crossing]]
scheme = "reset"
from = ["bank_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so shift keeps the functional structure"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Release 1.3.4 changes only the top, so the partition is release 1.3.3's layout, judged here
# with release 1.3.4's RTL and bench. Release 1.3.3 changed connections and the wires of the
# changed nets alone, on the final database that release 1.3's partition GDS is streamed from.
[frozen]
start = "build/cpnc_bank/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "metal-only ECO on release 1.3's partition: spares are connected and one register's data pin reconnected, no cell is added, moved, resized or swapped, and only the changed nets are routed, on M2 to M5"

# bank reset pulses on the partition alone, at eight bank clock phases
[[extra_bench]]
top = "cpnc_bank_pulse_tb"
files = ["eco/cpnc_bank_pulse_tb.sv"]
plusargs = ["+phase_ps=22", "+phase_ps=133", "+phase_ps=244", "+phase_ps=355", "+phase_ps=466", "+phase_ps=578",
            "+phase_ps=689", "+phase_ps=800"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[fault]]
name = "eco_moves_a_cell"
build = "python3 scripts/eco/fault_move.py build/cpnc_bank_eco3/final.def"
fails = "frozen"
