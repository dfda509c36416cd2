rtl/cpnc_pkg.sv
rtl/cpnc_corrector_lane.sv
rtl/cpnc_corrector.sv
tests/unit/corrector/cpnc_corrector_tb.sv
