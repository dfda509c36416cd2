rtl/cpnc_pkg.sv
rtl/cpnc_interpolator.sv
tests/unit/interpolator/cpnc_interpolator_tb.sv
