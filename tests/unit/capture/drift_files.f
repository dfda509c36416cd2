rtl/cpnc_pkg.sv
rtl/cpnc_sync.sv
rtl/cpnc_sync_falling.sv
rtl/cpnc_reset_sync.sv
rtl/cpnc_clock_gate.sv
rtl/cpnc_capture.sv
tests/unit/capture/cpnc_capture_drift_tb.sv
