include = "signoff/cpnc_bank.limits.toml"
design = "designs/cpnc_bank.json"
related_clocks = [["core_clk", "core_gclk"]]

[files]
synth = "build/cpnc_bank/synth.v"
def = "build/cpnc_bank/final.def"
gds = "build/cpnc_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpnc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpnc_bank.sdc"]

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
