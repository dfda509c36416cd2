set eco_modes {func shift}

# aims on extracted wires, in ps. The top's flat timing reads partition hold up to 6 ps worse
# than the partition alone, so hold keeps that much in hand.
set eco_setup_margin 0
set eco_hold_margin 6

# router markers this close to a block, in um, are counted apart
set marker_block_halo 1.0
