# Setup floor in ps: the 10 ps aimed at in sign-off and 2 ps by which this stage and sign-off can
# differ. The crossings between core_clk and core_gclk now carry the top's clock offset in the
# constraints. Flat timing's model of gate inputs that switch together, which neither this stage
# nor sign-off applies, gets no margin here (runs/gclk_arrival.rst).
set leakage_setup_floor 12

# each pass swaps first the cells with at least this much setup slack above the floor, in ps
set leakage_guards {160 80 50 35 26 20 15 11 8 5 3 1}
