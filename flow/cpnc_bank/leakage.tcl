# setup floor on extracted wires, in ps. Sign-off reads the partition up to 2 ps worse than this
# stage, and 2 ps more are kept in hand for the flat timing of its inner paths.
set leakage_setup_floor 14

# the top is laid out against the timing model of the partition's boundary paths
set leakage_boundary_held 1

# each pass swaps first the cells with at least this much setup slack above the floor, in ps
set leakage_guards {160 80 50 35 26 20 15 11 8 5 3 1}
