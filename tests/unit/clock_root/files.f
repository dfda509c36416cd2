rtl/cpnc_pkg.sv
rtl/cpnc_reset_sync.sv
rtl/cpnc_clock_gate.sv
rtl/cpnc_clock_root.sv
tests/unit/clock_root/cpnc_clock_root_tb.sv
