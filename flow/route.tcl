source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/6_global_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl

# the platform has no antenna rules, so the router's own cure has nothing to do; check_antennas confirms it
set reports $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer

# blockages at the SRAM pin rows
if {[info exists sram_route_arrangements] && [llength $sram_route_arrangements]} {
  source flow/sram_access.tcl
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      sram_access $inst $sram_route_arrangements
    }
  }
}

# The router's own mender runs between the calls, where the tool has one. With markers in four SRAM
# pin rows a call leaves out its closing pass, and each pin near a supply pin end keeps its first patch.
for {set pass 0} {$pass < $route_passes} {incr pass} {
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
  if {$pass < $route_passes - 1 && [llength $route_mend_command]} {
    {*}$route_mend_command
  }
}

if {[info exists sram_route_arrangements] && "shared_pin_bridge" in $sram_route_arrangements} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      sram_bridge_shared_pins $inst
    }
  }
}

check_antennas

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def
