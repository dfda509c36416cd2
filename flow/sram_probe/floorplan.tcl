set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set dbu [$db_block getDbUnitsPerMicron]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRAM 0 by the top's own rule: north edge of the strip, turned R90 so that its pins face south
set sram [lindex [get_cells -filter "ref_name == fakeregfile_128x64"] 0]
set sram_name [get_full_name $sram]
set x [expr {$side_margin + $sram_offset}]
set x [expr {floor($x / 0.048) * 0.048 + 0.024}]
set y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
place_macro -macro_name $sram_name -location [list $x $y] -orientation R90 -exact
set sram_inst [$db_block findInst $sram_name]
$sram_inst setPlacementStatus FIRM
set box [$sram_inst getBBox]
puts "SRAM at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}], in the top at\
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + $window_y}]"

cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $block_halo_x -halo_width_y $block_halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $block_halo_x -halo_width_y 0.27

# ports on the south edge, where the partition stands in the top
set_io_pin_constraint -pin_names [ports_matching {clk din dout*}] -region bottom:1-[expr {$die_width - 1}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
