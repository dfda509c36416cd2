set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set dbu [$db_block getDbUnitsPerMicron]
set core_top [expr {double([$core yMax]) / $dbu}]
set strip_bottom [expr {$south_margin + $bank_height}]

# the input that a cell passes on: data of a flop, else its first input
proc passed_input {inst} {
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    return $data
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the partition's abstract must have the outline that the die was sized for
set bank_master [[ord::get_db] findMaster cpnc_bank]
if {abs([$bank_master getWidth] - $bank_width * $dbu) > 1 || abs([$bank_master getHeight] - $bank_height * $dbu) > 1} {
  error "the partition's abstract is [expr {[$bank_master getWidth] / double($dbu)}] x [expr {[$bank_master getHeight] / double($dbu)}] um, the top expects $bank_width x $bank_height"
}

# partitions by the bank clock port that reaches them
set banks {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "cpnc_bank"} continue
  set net [[$inst findITerm bank_clk] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^bank_clk(\d)$} [$bterm getName] -> bank]} {
      dict set banks $bank $inst
    }
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "expected partitions on bank_clk0 to bank_clk3, found [dict keys $banks]"
}

# SRAMs by the partition whose raw words they store, through buffers or a register
set srams {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set iterm [$inst findITerm {wdata_in[0]}]
  for {set depth 0} {$depth < 8 && $iterm ne "NULL"} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set found [lsearch -exact [lmap {bank partition} $banks {$partition getName}] [$source getName]]
    if {$found >= 0} {
      dict set srams $found $inst
      break
    }
    set iterm [passed_input $source]
  }
}
if {[lsort [dict keys $srams]] ne {0 1 2 3}} {
  error "expected one SRAM for each partition, found [dict keys $srams]"
}

# partitions in a row on the south edge, bank 0 at the west; steps of 0.432 um keep their tracks on the top's
foreach bank {0 1 2 3} {
  set x [expr {$side_margin + $bank * ($bank_width + $channel)}]
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# each SRAM at the north edge of the strip over its partition, pins south over the raw_ pins;
# its pins land on M5 tracks (pitch 0.048, offset 0.024 after the turn) and on M4 tracks
foreach bank {0 1 2 3} {
  set x [expr {$side_margin + $bank * ($bank_width + $channel) + $sram_offset}]
  set x [expr {floor($x / 0.048) * 0.048 + 0.024}]
  set y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
  set inst [dict get $srams $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R90 -exact
  $inst setPlacementStatus FIRM
}

# the configuration unit's registers fenced at the west end of the strip, west of SRAM 0: a fence
# that reached under SRAM 0 drew the configuration cells beside its pin row and bank 0's raw_ pins,
# where the strip's global route saturated M2, M4 and M6 (95 to 97%) and the router left its markers
set config_region [odb::dbRegion_create $db_block config]
$config_region setRegionType INCLUSIVE
odb::dbBox_create $config_region [expr {round([$core xMin])}] [expr {round(($strip_bottom + $block_halo_y) * $dbu)}] \
  [[[dict get $srams 0] getBBox] xMin] [$core yMax]
set config_group [odb::dbGroup_create $config_region config]
set config_count 0
foreach inst [$db_block getInsts] {
  if {[string match $config_pattern [$inst getName]]} {
    $config_group addInst $inst
    incr config_count
  }
}

# the unit's gates, which synthesis names by number, go in too: every such cell that drives only the
# fence's cells and the configuration ports, taken back from the registers' inputs. Left out, they
# were placed in a pile just east of the fence (74 to 87% of the row area at x 16-20 um), where the
# router left its markers.
proc fence_drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
proc fence_feeds_only {inst members port_pattern} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    incr outputs
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ![dict exists $members [$other getInst]]} {
        return 0
      }
    }
    foreach bterm [$net getBTerms] {
      if {![string match $port_pattern [$bterm getName]]} {
        return 0
      }
    }
  }
  return $outputs
}
set members [dict create]
set work {}
foreach inst [$config_group getInsts] {
  dict set members $inst 1
  lappend work {*}[fence_drivers $inst]
}
set gates 0
for {set next 0} {$next < [llength $work]} {incr next} {
  set inst [lindex $work $next]
  if {[dict exists $members $inst] || ![regexp {^_\d+_$} [$inst getName]]} continue
  if {[fence_feeds_only $inst $members cfg_*]} {
    $config_group addInst $inst
    dict set members $inst 1
    incr gates
    lappend work {*}[fence_drivers $inst]
  }
}
puts "configuration cells fenced at the west end: $config_count registers, $gates gates"

# the rows under the partitions, kept for the buffers of the south ports; the last row before a
# partition stays empty for the wires into its pins
set south_rows {}
foreach row [$db_block getRows] {
  set y [[$row getBBox] yMin]
  if {$y + 2 * [[$row getSite] getHeight] <= $south_margin * $dbu} {
    lappend south_rows [list $y [$row getOrient] [$row getSite]]
  }
}

# rows cut around the blocks and their halos, which empties the channels and the south margin
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $block_halo_x -halo_width_y $block_halo_y

# Only the port buffers may stand there: the placer would otherwise spread the strip's logic into
# these rows, under the partitions and far from its nets.
set south_region [odb::dbRegion_create $db_block south_ports]
$south_region setRegionType EXCLUSIVE
odb::dbGroup_create $south_region south_ports
foreach bank {0 1 2 3} {
  set box [[dict get $banks $bank] getBBox]
  foreach south_row $south_rows {
    lassign $south_row y orient site
    set sites [expr {[$box dx] / [$site getWidth]}]
    odb::dbRow_create $db_block south_row_${bank}_$y $site [$box xMin] $y $orient HORIZONTAL $sites [$site getWidth]
  }
  odb::dbBox_create $south_region [$box xMin] 0 [$box xMax] [$box yMin]
}

# root clock gates side by side at the north centre, under the core_clk pin
set gates {}
foreach inst [$db_block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set x [expr {floor(($die_width / 2 - [llength $gates] * 0.54) / 0.054) * 0.054}]
set top_row ""
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $x * $dbu && [$box xMax] >= ($x + 5.4) * $dbu &&
      ($top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin])} {
    set top_row $row
  }
}
set row_y [expr {double([[$top_row getBBox] yMin]) / $dbu}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  place_inst -name [$inst getName] -location [list $x $row_y] -orientation [$top_row getOrient] -status FIRM
  set x [expr {$x + 1.08}]
}

# taps by the platform's rule, every 25 um with one at each row end; tapcell cuts the rows again by
# its own halo, which is kept below the gap left under the partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $block_halo_x -halo_width_y 0.27

# bank pins straight under the partition pins that they feed
foreach bank {0 1 2 3} {
  foreach iterm [[dict get $banks $bank] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match "adc_*" $pin] && ![string match "bank_*" $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "partition $bank pin $pin does not reach one port"
    }
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set width [expr {double([$box dx]) / $dbu}]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer [[$shape getTechLayer] getName] \
      -location [list $x $width] -pin_size [list $width [expr {2 * $width}]]
  }
}

# equalizer bits above the partition of their bank, clock and reset at the north centre, the rest west
set eq_bits {}
for {set bit 0} {$bit < 256} {incr bit} {
  dict lappend eq_bits [expr {($bit / 8) % 4}] "eq_data\[$bit\]"
}
foreach bank {0 1 2 3} {
  set x [expr {$side_margin + $bank * ($bank_width + $channel)}]
  set names [dict get $eq_bits $bank]
  if {$bank == 0} {
    lappend names eq_valid
  }
  set_io_pin_constraint -pin_names $names -region top:[expr {$x + 1}]-[expr {$x + $bank_width - 1}]
}
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region top:[expr {$centre - 2}]-[expr {$centre + 2}]
set_io_pin_constraint -pin_names [ports_matching {cfg_* scan_*}] -region left:[expr {$strip_bottom + 1}]-[expr {$die_height - 1}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
