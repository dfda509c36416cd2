# Spare clusters in one row along the strip, which is 27.0 um tall, so a centre at mid-height
# leaves 13.5 um to its edges and 11.5 um along it. Twelve columns over the strip's 268.7 um are
# 22.4 um apart, which leaves every point within 11.2 + 13.5 um of a centre. The rows under the
# partitions belong to the south ports' buffers, so their spares are two small clusters a
# partition in that region's group, buffers for hold on the ADC paths.
set spare_grid {12 1}
set spare_reach 25.0
set spare_excluded_regions {south_ports}
set spare_edge_clusters {
  south_ports 2 {BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_L 1 INVx2_ASAP7_75t_R 1}
}

# The top's spares are the smallest drives that synthesis itself may use (x1, not xp), because an
# ECO's nets run along the strip and between clusters 22 um apart: on the first ECO, NOR2xp33 and
# AOI21xp5 spares drove such wires with slews of 200 to 250 ps.
set spare_gates {
  INVx2_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
}

# Five nets of an ECO may run from the root gates at the north centre to the configuration unit at
# the west end, each repeated every 35 um or so, so every cluster of the strip holds six buffers.
set spare_more_gates {BUFx4_ASAP7_75t_L 2}

# The column whose centre falls in the configuration unit's fence at the west end becomes a
# triple cluster with flops on the free core_clk, which clocks that unit. A status or control bit
# there takes a flop, its hold multiplexer and a share of the read multiplexer, so five bits need
# about twenty gates of a few kinds each.
set spare_fences {
  config {copies 3 flops {core_clk 5}}
}

# spare flops on the free core_clk and on the top's gated clock, where each already has flops
set spare_domains {
  core_clk {clock core_clk gates 0 clusters near}
  top_gclk {clock u_clock_root.u_gate_top.u_icg/GCLK gates 0 clusters near}
}
set spare_flop_neighbours 4
