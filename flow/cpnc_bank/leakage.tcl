# Setup floor on extracted wires, in ps. Flat timing across the hierarchy counts inputs of a gate
# that switch together, which this stage and sign-off do not, and read the estimator's inner paths
# up to 20 ps worse (u_estimator.u_cordic.phase[5]: +22.5 ps here, +2.7 ps flat). The floor keeps
# that and 2 ps more over the 10 ps aimed at.
set leakage_setup_floor 32

# each pass swaps first the cells with at least this much setup slack above the floor, in ps
set leakage_guards {160 80 50 35 26 20 15 11 8 5 3 1}
