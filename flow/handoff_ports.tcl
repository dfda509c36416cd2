source flow/setup.tcl
source flow/checks.tcl

set side $::env(HANDOFF_SIDE)
if {$side eq "layout"} {
  # the routed layout with its wires extracted at this corner
  read_db $build_dir/final.odb
  read_constraints $::env(HANDOFF_PORT_SDC)
  read_spef $::env(HANDOFF_SPEF)
} elseif {$side eq "model"} {
  # the timing model as the one cell of a wrapper with the layout's ports
  read_liberty $::env(HANDOFF_MODEL)
  if {[llength [get_lib_cells -quiet */$block]] != 1} {
    error "$::env(HANDOFF_MODEL) does not define $block once"
  }
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${block}_model
  set unmatched {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_pins -quiet u_block/$name]] != 1} {
      lappend unmatched $name
    }
  }
  if {[llength $unmatched]} {
    error "the model of $block has no pin for [llength $unmatched] ports, such as [lrange $unmatched 0 4]"
  }
  set model_pins [llength [get_pins u_block/*]]
  set ports [llength [get_ports *]]
  if {$model_pins != $ports} {
    error "the model of $block has $model_pins pins for $ports ports"
  }
  read_constraints $::env(HANDOFF_PORT_SDC)
} else {
  error "HANDOFF_SIDE is layout or model, not $side"
}

# worst setup and hold slack of the paths through each port, in ps; INF where none is timed
set handle [open $::env(HANDOFF_SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $handle "[get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $handle
