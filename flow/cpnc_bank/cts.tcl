# one tree for each clock port: bank_clk from its south pin, core_clk and core_gclk from the north.
# The skew bound keeps the builder from spending skew on slack, which the top could not balance.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40

# core_clk and core_gclk are one domain, fed at the same time by the top, but core_gclk's tree is a
# level deeper. Buffers at core_clk's root bring its registers to core_gclk's mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
set root_pin [lindex [ports_matching core_clk] 0]
set root_location [bterm_centre $root_pin]
set delay_buffers 0
while {1} {
  set gap [expr {[mean_clock_arrival core_gclk ss] - [mean_clock_arrival core_clk ss]}]
  puts [format "core_gclk mean arrival less core_clk's: %.1f ps" $gap]
  if {$gap < 15 || $delay_buffers >= 4} break
  set root_net [[[ord::get_db_block] findBTerm $root_pin] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] -location $root_location \
    -buffer_name core_clk_delay -net_name core_clk_delayed
  incr delay_buffers
  estimate_parasitics -placement
}
set ::clock_tree_built 0
