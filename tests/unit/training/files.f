rtl/cpnc_pkg.sv
rtl/cpnc_training.sv
tests/unit/training/cpnc_training_tb.sv
