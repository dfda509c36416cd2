source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/3_stitch.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# a buffer at every port, which sign-off asks for; clock ports are left to the trees. Ports wired
# straight to a partition are held out, and a level's own hook places their buffers.
set block_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
  set only_blocks 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set only_blocks 0
    }
  }
  if {$only_blocks} {
    lappend block_nets [$net getName]
  }
}
if {[llength $block_nets]} {
  set_dont_touch [get_nets $block_nets]
}
buffer_ports -inputs -outputs
if {[llength $block_nets]} {
  unset_dont_touch [get_nets $block_nets]
}
if {[file exists flow/$block/place.tcl]} {
  source flow/$block/place.tcl
}

# Spare flops keep their master through repair. They are freed again before the database is
# written, because the tree builder stops on a dont_touch flop.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend spare_flops $inst
  }
}

# slew, load and fanout first, then setup on the placement's wires; hold waits for the clock tree
estimate_parasitics -placement
repair_design
repair_timing -setup
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}
detailed_placement
improve_placement
check_placement -verbose

check_macros
check_supplies
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v

# placed timing at the slow corner, ideal clocks, wires estimated from the placement
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -sort_by_slack -group_path_count 10 -unique_paths_to_endpoint -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -unique_paths_to_endpoint -fields {slew capacitance fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_summary place
