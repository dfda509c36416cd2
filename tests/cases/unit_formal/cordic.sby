[tasks]
bound
reachable

[options]
bound: mode prove
bound: depth 5
reachable: mode bmc
reachable: depth 5

[engines]
smtbmc yices

[script]
bound: read_slang -D CHECK_BIT=13 cpnc_pkg.sv cpnc_cordic.sv cordic_step.sv --top cpnc_cordic
reachable: read_slang -D CHECK_BIT=9 cpnc_pkg.sv cpnc_cordic.sv cordic_step.sv --top cpnc_cordic
prep -top cpnc_cordic

[files]
rtl/cpnc_pkg.sv
rtl/cpnc_cordic.sv
tests/cases/unit_formal/cordic_step.sv
