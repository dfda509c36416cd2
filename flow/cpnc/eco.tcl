set eco_modes {func shift}

# the partitions' timing views at each corner
dict lappend scene_libraries ss [lindex $::env(FLOW_BANK_VIEWS) 1]
dict lappend scene_libraries ff [lindex $::env(FLOW_BANK_VIEWS) 2]

# aims on extracted wires, in ps
set eco_setup_margin 0
set eco_hold_margin 0

# Router markers this close to an SRAM or a partition, in um, are counted apart. Those in the SRAMs'
# pin rows come from the kit's pin shapes and are not the ECO's to cure, except a net's markers with
# itself.
set marker_block_halo 1.0
