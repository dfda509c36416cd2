include = "signoff/cpnc.limits.toml"
design = "designs/cpnc.json"

[files]
synth = "build/cpnc/synth.v"
def = "build/cpnc/final.def"
gds = "build/cpnc/final.gds"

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
lef = "build/cpnc_bank/views/cpnc_bank.lef"
gds = "build/cpnc_bank/final.gds"
lib = { slow = "build/cpnc_bank/views/cpnc_bank_ss.lib", typical = "build/cpnc_bank/views/cpnc_bank_tt.lib", fast = "build/cpnc_bank/views/cpnc_bank_ff.lib" }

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
