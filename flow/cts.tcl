source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/4_place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# clock wires are estimated on M5, where the trees are routed; the platform's figure is 51 ohm/um
set_wire_rc -clock -layer M5

source flow/$block/cts.tcl

# spare flops are sinks of the trees now, and keep their master from here to the final layout
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# port budgets follow the tree: the constraints count them from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

check_macros
check_supplies
write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
write_verilog $build_dir/5_cts.v

# the trees and the timing at both corners, wires estimated from the placement
estimate_parasitics -placement
set reports $build_dir/reports
report_clock_latency_figures $reports/cts_clocks.rpt
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $reports/cts_setup_ends_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $reports/cts_hold_ends_$corner.rpt
}
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_summary cts
