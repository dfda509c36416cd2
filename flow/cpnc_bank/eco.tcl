set eco_modes {func shift}

# aims on extracted wires, in ps. The top's flat timing reads partition hold up to 6 ps worse
# than the partition alone, so hold keeps that much in hand. Sign-off read the scan input's path
# into chain 2 at -2.0 ps where this stage read +0.3 ps (layouts of release 1.3's first build).
set eco_setup_margin 5
set eco_hold_margin 6

# router markers this close to a block, in um, are counted apart
set marker_block_halo 1.0
