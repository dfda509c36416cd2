[tasks]
bound
reachable

[options]
bound: mode prove
bound: depth 2
reachable: mode bmc
reachable: depth 2

[engines]
smtbmc yices

[script]
bound: read_slang -D CHECK_BIT=1 cpnc_pkg.sv cpnc_corrector_lane.sv corrector_plus.sv --top cpnc_corrector_lane
reachable: read_slang -D CHECK_BIT=3 cpnc_pkg.sv cpnc_corrector_lane.sv corrector_plus.sv --top cpnc_corrector_lane
prep -top cpnc_corrector_lane

[files]
rtl/cpnc_pkg.sv
rtl/cpnc_corrector_lane.sv
tests/cases/unit_formal/corrector_plus.sv
