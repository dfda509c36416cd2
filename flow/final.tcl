source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/9_leakage.odb

# every gap in the rows filled; the taps stay
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_macros
check_supplies

# The placement fences have served. With them in the database OpenROAD's check_placement stops on
# a vector range error, so they are taken off the final layout.
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
# the router's own check and sign-off judge opens and shorts; a layout with some left is still timed.
# Timing sees the extracted wires only once they are read back from SPEF.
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

# enable checks of the clock gates, one line a gate
set gate_enables {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend gate_enables [get_pins [get_full_name $gate]/ENA]
}
if {[llength $gate_enables]} {
  foreach corner $corners {
    report_checks -corner $corner -path_delay min_max -to $gate_enables -group_path_count [llength $gate_enables] \
      -format end > $reports/final_gate_enables_$corner.rpt
  }
}

report_summary final
