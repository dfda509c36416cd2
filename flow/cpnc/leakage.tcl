# Setup floor on extracted wires, in ps. Sign-off and flat timing read the top's inner paths within
# 1 ps of this stage (u_interpolator.step7[2][12]: +14.4 ps here, +14.0 ps at sign-off, +13.8 ps flat).
set leakage_setup_floor 14

# Paths through the partitions' and SRAMs' data pins keep this much more, in ps. The partitions'
# models follow their own paths closely, and the SRAM's model is typical only.
set leakage_block_margin 15

# each pass swaps first the cells with at least this much setup slack above the floor, in ps
set leakage_guards {160 80 50 35 26 20 15 11 8 5 3 1}
