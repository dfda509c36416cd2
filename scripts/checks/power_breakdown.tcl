# the check's own session, so that the cells are read, annotated and reported as in check-power
source scripts/checks/power.tcl

set leaves {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    lappend leaves $instance
  }
}
report_power -instances $leaves -format json -digits 6 > $::env(CHECK_CELL_POWER)

# one line a cell: name, master, then pin, direction and the net seen from the top
set handle [open $::env(CHECK_CONNECTIONS) w]
foreach instance $leaves {
  set line [list [get_full_name $instance] [get_property $instance ref_name]]
  foreach pin [get_pins -of_objects $instance] {
    set net [sta::Pin_net $pin]
    if {$net eq "NULL"} {
      set name -
    } else {
      set name [get_full_name [sta::Net_highest_connected_net $net]]
    }
    lappend line [get_name $pin] [get_property $pin direction] $name
  }
  puts $handle [join $line "\t"]
}
close $handle
puts "power breakdown: [llength $leaves] cells in $::env(CHECK_CELL_POWER)"
