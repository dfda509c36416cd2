# setup floor on extracted wires, in ps. Sign-off reads the top about 5 ps better than this stage.
set leakage_setup_floor 14

# Flat timing reads the top's port paths about 2.4 ps worse than this stage (cfg_out_ready at
# +14.2 ps here, +11.8 ps flat), so boundary paths keep this much more, in ps.
set leakage_boundary_held 0
set leakage_boundary_margin 15

# each pass swaps first the cells with at least this much setup slack above the floor, in ps
set leakage_guards {160 80 50 35 26 20 15 11 8 5 3 1}
