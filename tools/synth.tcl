# synthesis of one level: gatesyn tools/synth.tcl, settings from the environment (see tools/tools.mk)
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# slow corner, rvt first so that flops and clock cells default to it
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their source names and polarity for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.rpt
report_checks -path_count 10 > $out_dir/synth_paths.rpt
report_cell_usage > $out_dir/synth_cells_raw.rpt
write_netlist $out_dir/synth.v
