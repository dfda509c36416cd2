source flow/setup.tcl
source flow/checks.tcl

# the base top as released, timed at the slow corner on its extracted wires
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

set handle [open $::env(ECO_PINS)]
set pins [split [string trim [read $handle]] "\n"]
close $handle
set output [open $::env(ECO_SLACKS) w]
# each pin's slack on its worst path, and its latest arrival and required time
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "no pin $name"
  }
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
  } else {
    set slack none
  }
  puts $output "$name $slack [get_property $pin arrival_max] [get_property $pin required_max]"
}
close $output
