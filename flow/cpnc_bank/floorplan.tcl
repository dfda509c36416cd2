# pins by the plan, south for the bank and north for the core
foreach {edge stretch patterns} $pin_plan {
  set_io_pin_constraint -pin_names [ports_matching $patterns] -region $edge:[join $stretch -]
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
