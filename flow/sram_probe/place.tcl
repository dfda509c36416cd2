source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/1_floorplan.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# access arrangements at the SRAM's pin row, as the top would add them after its grid
set arrangements [expr {[info exists ::env(FLOW_SRAM_ACCESS)] ? $::env(FLOW_SRAM_ACCESS) : {}}]
if {[llength $arrangements]} {
  source flow/sram_access.tcl
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      sram_access $inst $arrangements
    }
  }
}

global_placement -timing_driven -virtual_cts -density $placement_density
detailed_placement

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40 -max_slew 30
set ::clock_tree_built 1
detailed_placement
check_placement -verbose

check_macros
check_supplies
write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
