rtl/cpnc_pkg.sv
rtl/cpnc_cordic.sv
rtl/cpnc_estimator.sv
tests/unit/estimator/cpnc_estimator_tb.sv
