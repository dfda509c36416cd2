# pins by the plan, south for the bank and north for the core
foreach {edge stretch patterns} $pin_plan {
  set_io_pin_constraint -pin_names [ports_matching $patterns] -region $edge:[join $stretch -]
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

# taps by the platform's rule, every 25 um with one at each row end
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
