# outline from the placed cell area at 58% utilization, derived in the run record Floorplan sizing
set die_width 63.504
set die_height 103.14
set core_margin {1.08 1.08 0.432 0.432}
set target_utilization 58

set signal_layers M2-M5
set clock_layers M4-M5
set pin_layers {M3 M5}
set extra_lefs {}

# pin plan: edge, stretch along the edge in um, ports
# the north stretches follow the SRAM above the partition (write data over x 29 to 38, read data over 39 to 48)
set pin_plan {
  bottom {0.5 63.0} {adc_data* adc_valid bank_clk bank_rst_n}
  top {0.5 13.5} {out_data* out_valid}
  top {13.5 26.5} {cor_data* cor_tone_c* cor_tone_s* est_* ctl_* sts_* act}
  top {26.5 29.5} {core_clk core_gclk core_rst_n scan_*}
  top {29.5 38.5} {raw_*}
  top {38.5 63.0} {smp_*}
}

set macro_orientation {}
set placement_density 0.65

# scan chains: core chains side by side in x, each walked down and back up to its pins on the north edge
set scan_group_axis x
set scan_band 3.0

# repair aims, in ps: hold keeps a margin for extraction, which read port hold paths up to 10 ps worse than the
# global routes did, and for the top's flat timing, which reads partition hold a few ps worse
set setup_margin 5
set hold_margin 25

# global routing keeps a quarter of each layer's tracks free, as the platform does
set routing_adjustment 0.25

# seconds that detailed routing may spend on new starts while violations remain
set route_time_limit 600
set route_passes 1
