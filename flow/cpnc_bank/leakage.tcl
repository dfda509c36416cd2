# Setup floor in ps: the 10 ps aimed at in flat timing, 2 ps by which this stage and sign-off can
# differ, and 10 ps for flat timing's model of gate inputs that switch together, which neither this
# stage nor sign-off applies: with no margin for it the cordic paths read 8.3 ps lower flat than
# alone, +6.3 ps (runs/release_1_2.rst). The core_clk to core_gclk crossings carry the top's clock
# offset in the constraints (runs/gclk_arrival.rst).
set leakage_setup_floor 22

# each pass swaps first the cells with at least this much setup slack above the floor, in ps
set leakage_guards {160 80 50 35 26 20 15 11 8 5 3 1}
