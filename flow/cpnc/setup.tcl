# outline about 2:1, the partitions in a row on the south edge and the strip above them,
# derived in the run record Floorplan sizing
set bank_width 63.504
set bank_height 103.14
set channel 4.32
set side_margin 1.296
set south_margin 2.16
set die_width [expr {2 * $side_margin + 4 * $bank_width + 3 * $channel}]
# The strip was sized at 52% from the placement, and the tree, repair and hold buffers then filled
# it to 57%, so it had twelve rows more. The top has since lost its output register, 257 flops and
# their hold buffers, which left it at 46% with those rows, so three rows of room remain.
set strip_growth 0.81
set die_height [expr {$die_width / 2 + $strip_growth}]
set core_margin {0.54 1.08 0.432 0.432}
set target_utilization 52

set signal_layers M2-M7
set clock_layers M4-M7

# rows are cut this far around every block
set block_halo_x [expr {$channel / 2}]
set block_halo_y $south_margin

# each SRAM turned so that its pins, on one long edge, face south to its partition
set macro_orientation {fakeregfile_128x64 R90 cpnc_bank R0}
set sram_width 33.6
set sram_height 8.36
# the SRAM's write data pins stand over the partition's raw_ pins
set sram_offset 14.688

# the configuration unit at the west end, the root clock gates at the north centre
set config_pattern {u_config*}

# access to the SRAMs' pin rows (flow/sram_access.tcl)
set sram_access_arrangements {strap_pullback m4_band keepout}
# These are added just before detailed routing, the bridges after it. Made with the floorplan, the
# blockages also moved the placement and its repairs.
set sram_route_arrangements {m5_pair_track shared_pin_bridge}

set placement_density 0.6

set extra_lefs [lindex $::env(FLOW_BANK_VIEWS) 0]
if {[llength $corners]} {
  read_liberty -corner ss [lindex $::env(FLOW_BANK_VIEWS) 1]
  read_liberty -corner ff [lindex $::env(FLOW_BANK_VIEWS) 2]
} else {
  read_liberty [lindex $::env(FLOW_BANK_VIEWS) 1]
}

# scan chains: bands along the strip, each walked east and back to its pins on the west edge
set scan_group_axis y
set scan_band 3.0

# repair aims, in ps, and the share of tracks that global routing keeps free. Over 2,100 nets cross
# the strip between the first partition and its SRAM, which a quarter's reserve left 60 tracks short of.
set setup_margin 5
set hold_margin 10
set routing_adjustment 0.1

# seconds that detailed routing may spend on new starts while violations remain
set route_time_limit 1200
# The router ends a call once its new starts stop gaining, which the SRAMs' pin rows make it do early.
# A second call takes up the violations left among ordinary wires in the strip.
set route_passes 2
