source flow/setup.tcl
source flow/checks.tcl

# the routed netlist alone, timed from the libraries without wires
read_verilog $::env(HANDOFF_NETLIST)
link_design $block

# The level's own constraints are read in one sign-off mode with the trees built, so that the port
# budgets count from the registers' mean clock arrival, and written back with every value resolved.
# A written file is read back with neither the mode nor the tree flag, which it must not need.
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  foreach file $::env(HANDOFF_SDC_IN) {
    read_constraints $file
  }
  write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
  read_constraints $::env(HANDOFF_SDC_IN)
}

# worst slack and total negative slack, in ps
set handle [open $::env(HANDOFF_SLACKS) w]
puts $handle "setup_worst [worst_slack -max]"
puts $handle "hold_worst [worst_slack -min]"
puts $handle "setup_total [total_negative_slack -max]"
puts $handle "hold_total [total_negative_slack -min]"
close $handle
