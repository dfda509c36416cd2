# The probe is a window of the top's die around SRAM 0, x from 0 and y from 86.4 um. That origin is
# a multiple of 10.8 um and of the M6 and M7 track pitch (64 nm), so rows, tracks and the top grid's
# straps keep their places relative to the SRAM.
set window_y 86.4
set top_die_height 138.024
set die_width 54.0
set die_height [expr {$top_die_height - $window_y}]
set core_margin {0.54 1.08 0.432 0.432}
set macro_orientation {fakeregfile_128x64 R90}
set extra_lefs {}

# layer, halo, placement and routing settings as the top has them
set handle [open flow/cpnc/setup.tcl]
set top_setup [read $handle]
close $handle
foreach name {channel south_margin target_utilization signal_layers clock_layers placement_density setup_margin hold_margin
              routing_adjustment route_time_limit route_passes sram_height sram_offset side_margin} {
  if {![regexp -line "^set $name (\\S+)\$" $top_setup -> value]} {
    error "the top's setup no longer sets $name to a plain value"
  }
  set $name $value
}
set block_halo_x [expr {$channel / 2}]
set block_halo_y $south_margin
