read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The picture tool routes the placed design again with the flow's layers and reserve, since the
# routes of the flow's own global routing are not kept in the DEF.
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(FLOW_ROUTING_ADJUSTMENT)
global_route

# usage against capacity of each routing layer, one file a layer
set folder $::env(FLOW_CONGESTION_DIR)
file mkdir $folder
lassign [split $::env(FLOW_SIGNAL_LAYERS) -] bottom top
set bottom [string range $bottom 1 end]
set top [string range $top 1 end]
for {set level $bottom} {$level <= $top} {incr level} {
  gui::set_heatmap Routing Layer M$level
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $folder/M$level.csv
}

# the picture: the worst layer of each tile over the area asked for
gui::set_heatmap Routing Layer ""
gui::set_heatmap Routing rebuild
save_image -area $::env(FLOW_IMAGE_AREA) -width $::env(FLOW_IMAGE_WIDTH) -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} $::env(FLOW_IMAGE)
exit
