source flow/setup.tcl
source flow/checks.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_LEFS) $extra_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $block
read_constraints $sdc_file
set_dont_use $::env(FLOW_DONT_USE)

# die and rows
lassign $core_margin bottom top left right
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# blocks, pins and taps
source flow/$block/floorplan.tcl

source flow/$block/pdn.tcl
pdngen
if {[info exists sram_access_arrangements] && [llength $sram_access_arrangements]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      sram_access $inst $sram_access_arrangements
    }
  }
}

check_macros
check_supplies -floorplanning
report_floorplan_utilization

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
