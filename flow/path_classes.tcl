source flow/setup.tcl
source flow/checks.tcl

# one check a session: setup at the slow corner or hold at the fast one, in the functional mode
set check $::env(FLOW_PATH_CHECK)
set class_dir $::env(FLOW_CLASS_DIR)
file mkdir $class_dir
if {$check eq "setup"} {
  set path_delay max
} elseif {$check eq "hold"} {
  set path_delay min
} else {
  error "path_classes.tcl: unknown check $check"
}

# The extracted wires are read before the constraints, as sign-off reads them. The port delays
# refer to the register whose clock arrival lies nearest the mean, and that register is chosen
# when the constraints are read.
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints $sdc_file

# register data pins: scan inputs apart; scan enables, which the mode holds, and asynchronous
# resets, whose recovery and removal checks are no data paths, left out
set classes [dict create functional {} scan {} outputs {}]
set left_out {}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  switch [get_property $pin lib_pin_name] {
    SI {dict lappend classes scan $pin}
    SE - RESETN - SETN {lappend left_out $pin}
    default {dict lappend classes functional $pin}
  }
}

# clock gate enables, where the gates are not among the registers
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/ENA]
  if {[lsearch -exact [dict get $classes functional] $enable] < 0} {
    dict lappend classes functional $enable
  }
}

# block inputs: the SRAMs, and at the top the partitions, whose scan inputs are scan data
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match scan_in* $name]} {
      dict lappend classes scan $pin
    } elseif {$name eq "scan_en"} {
      lappend left_out $pin
    } else {
      dict lappend classes functional $pin
    }
  }
}

dict set classes outputs [all_outputs]

set counts [lmap {class pins} $classes {list $class [llength $pins]}]
puts "path classes of $block, $check: [join $counts {, }], [llength $left_out] left out"

# every endpoint of a class with its worst slack, and the worst path in full
dict for {class pins} $classes {
  if {[llength $pins] == 0} {
    error "path_classes.tcl: no $class pin in $block"
  }
  report_checks -path_delay $path_delay -to $pins -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 2 > $class_dir/${class}_${check}_ends.rpt
  report_checks -path_delay $path_delay -to $pins -group_path_count 1 -sort_by_slack -digits 2 \
    > $class_dir/${class}_${check}_path.rpt
}
