# Spare clusters on a grid of columns and rows over the rows of the core. With 3 x 4 each cluster
# serves 20.9 x 25.2 um, so no point of the core lies more than 10.4 + 12.6 um from a centre.
set spare_grid {3 4}
set spare_reach 25.0
set spare_excluded_regions {}
set spare_fences {}

# Spare flops by clock domain: the net that clocks them, whether the domain's flops behind clock
# gates count as its own, and the clusters that get one. A domain that goes only where it is
# near takes the clusters whose part of the area holds spare_flop_neighbours of its flops, so
# that its tree does not grow across the partition.
set spare_domains {
  core_gclk {clock core_gclk gates 0 clusters every}
  core_clk {clock core_clk gates 0 clusters near}
  bank_clk {clock bank_clk gates 1 clusters near}
}
set spare_flop_neighbours 4
