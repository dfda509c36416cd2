set block $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir/reports

# libraries of one corner: the slow one (SS, 0.63 V, 100 C), but for the partition's other views
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

source flow/$block/setup.tcl

# block terminals whose names match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
