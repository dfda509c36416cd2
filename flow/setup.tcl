set block $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir/reports

# the router's own options, where the make include names them
set extract_options {}
set routed_repair_options {}
set global_route_repair_options {}
set route_mend_command {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
  source $::env(FLOW_TOOL_OPTIONS)
}

# libraries of one corner: the slow one (SS, 0.63 V, 100 C), but for the partition's other views.
# From the clock tree on, the fast corner (FF) is loaded beside it, so that hold is repaired there too.
set corners {}
if {[info exists ::env(FLOW_LIBS_FF)]} {
  set corners {ss ff}
  define_corners {*}$corners
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FLOW_LIBS_FF) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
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

# centre of a block terminal, in um
proc bterm_centre {name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
