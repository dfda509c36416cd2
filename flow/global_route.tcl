source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set reports $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# repair on the routes' wires, then route again what the repair moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$global_route_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

check_supplies
write_db $build_dir/6_global_route.odb
write_def $build_dir/6_global_route.def
write_verilog $build_dir/6_global_route.v

estimate_parasitics -global_routing
report_clock_latency_figures $reports/global_route_clocks.rpt
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $reports/global_route_setup_ends_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $reports/global_route_hold_ends_$corner.rpt
}
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $reports/global_route_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_limits.rpt
report_summary global_route
