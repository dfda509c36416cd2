source flow/setup.tcl
source flow/checks.tcl

# the spliced DEF: the base layout with the patch's connections and the changed nets' new wires
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_LEFS) $extra_lefs] {
  read_lef $lef
}
read_def $::env(ECO_OUT)/eco.def
global_connect
check_placement -verbose
check_macros
check_supplies

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set reports $build_dir/reports
report_clock_latency_figures $reports/final_clocks.rpt
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $reports/final_setup_ends_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $reports/final_hold_ends_$corner.rpt
}
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# the patch's own paths: through every cell that it took, at both corners
set taken {}
set handle [open $::env(ECO_OUT)/taken_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  lappend taken [get_cells $name]
}
close $handle
foreach corner $corners {
  report_checks -corner $corner -path_delay max -through [get_pins -of_objects $taken -filter "direction == output"] \
    -group_path_count 20 -unique_paths_to_endpoint -fields {slew capacitance} -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_pins -of_objects $taken -filter "direction == output"] \
    -group_path_count 20 -unique_paths_to_endpoint -digits 1 > $reports/eco_hold_$corner.rpt
}
report_summary eco_final
