[tasks]
bound
reachable

[options]
bound: mode prove
bound: depth 3
reachable: mode bmc
reachable: depth 24

[engines]
smtbmc yices

[script]
bound: read_slang -D CHECK_LIMIT=8160 cpnc_pkg.sv cpnc_cordic.sv cpnc_estimator.sv estimator_scale.sv --top cpnc_estimator
reachable: read_slang -D CHECK_LIMIT=8159 cpnc_pkg.sv cpnc_cordic.sv cpnc_estimator.sv estimator_scale.sv --top cpnc_estimator
prep -top cpnc_estimator

[files]
rtl/cpnc_pkg.sv
rtl/cpnc_cordic.sv
rtl/cpnc_estimator.sv
tests/cases/unit_formal/estimator_scale.sv
