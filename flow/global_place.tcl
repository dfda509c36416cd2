source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/2_scan.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

check_unconstrained
check_macros

global_placement -timing_driven -virtual_cts -density $placement_density

check_supplies -floorplanning
write_db $build_dir/3_global_place.odb
write_def $build_dir/3_global_place.def
write_verilog $build_dir/3_global_place.v
