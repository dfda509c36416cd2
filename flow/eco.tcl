source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/7_route.odb
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set reports $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer

# sign-off's modes, each timed at both corners with the tree built. The first mode takes the
# scenes that setup.tcl made from its corners; every later one gets scenes of its own.
set scene_libraries [dict create ss $::env(FLOW_LIBS) ff $::env(FLOW_LIBS_FF)]
source flow/$block/eco.tcl
foreach name {setup_margin hold_margin} {
  set variable FLOW_ECO_[string toupper $name]
  if {[info exists ::env($variable)]} {
    set eco_$name $::env($variable)
  }
}

set ::clock_tree_built 1
foreach mode $eco_modes {
  set_mode $mode
  set ::env(SIGNOFF_MODE) $mode
  read_constraints $sdc_file
  if {$mode ne [lindex $eco_modes 0]} {
    foreach corner $corners {
      define_scene ${corner}_$mode -mode $mode -liberty [dict get $scene_libraries $corner]
    }
  }
}
set scenes {}
set scene_modes {}
foreach scene [sta::scenes] {
  lappend scenes [$scene name]
  dict set scene_modes [$scene name] [sta::scene_mode_name $scene]
}

# worst setup and hold slack of every scene, in ps
proc scene_slacks {} {
  set slacks {}
  foreach scene $::scenes {
    dict set slacks $scene [list [sta::worst_slack -max -corner $scene] [sta::worst_slack -min -corner $scene]]
  }
  return $slacks
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# the router's markers in a report of detailed_route: the count, how many lie at blocks, and the
# signal nets of the others and of those at blocks that name one signal net alone. A marker between
# a net and itself is the router's own patch, not a block pin's spacing, so that net is routed again.
proc marker_counts {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::marker_block_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set total 0
  set at_blocks 0
  set nets {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    incr total
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set at_block 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
        set at_block 1
        break
      }
    }
    set names [regexp -all -inline {net:(\S+)} $sources]
    if {$at_block} {
      incr at_blocks
      if {[llength $names] != 2} continue
    }
    foreach {match name} $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $name
      }
    }
  }
  if {$total != [regexp -all {violation type:} $text]} {
    error "$report: [regexp -all {violation type:} $text] markers but $total boxes read"
  }
  list $total $at_blocks [lsort -unique $nets]
}

# every cell with its master, place and the nets on its signal pins
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $nets]
  }
  return $cells
}

# signal nets with pins on two cells or more and no wires
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# the ten worst setup and hold paths of each mode and corner, one line a path
proc report_worst_paths {} {
  foreach scene $::scenes {
    foreach {check delay} {setup max hold min} {
      set file $::reports/eco_worst_${check}_$scene.rpt
      set handle [open $file w]
      puts $handle "ten worst $check paths, scene $scene ([dict get $::scene_modes $scene] mode), on extracted wires"
      puts $handle [format "%9s  %s" "slack/ps" "startpoint -> endpoint"]
      foreach path [find_timing_paths -corner $scene -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
          -sort_by_slack] {
        if {[incr count($check$scene)] > 10} break
        puts $handle [format "%9.1f  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
      close $handle
    }
  }
}

proc keep_routed_database {reason} {
  puts "eco: $reason; the routed database is written unchanged"
  file copy -force $::build_dir/7_route.odb $::build_dir/8_eco.odb
  file copy -force $::build_dir/7_route.def $::build_dir/8_eco.def
  # the copies keep the routed database's date, which make would read as out of date
  set now [clock seconds]
  file mtime $::build_dir/8_eco.odb $now
  file mtime $::build_dir/8_eco.def $now
  report_worst_paths
  report_summary eco
  exit
}

# the state as routed: the router's last report, and timing on the extracted wires, which timing
# sees once they are read back from SPEF
lassign [marker_counts $reports/route_drc.rpt] markers_before markers_before_at_blocks marker_nets

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $build_dir/7_route.spef
read_spef $build_dir/7_route.spef
set slacks_before [scene_slacks]
set limits_before [limit_violations]

set setup_work 0
set hold_work 0
dict for {scene slack} $slacks_before {
  lassign $slack setup hold
  if {$setup < $eco_setup_margin} {
    set setup_work 1
  }
  if {$hold < $eco_hold_margin} {
    set hold_work 1
  }
}
set cell_work [expr {$setup_work || $hold_work || $limits_before > 0}]

puts [format "eco: as routed, %d router markers (%d at blocks), %d slew, load and fanout violations" \
  $markers_before $markers_before_at_blocks $limits_before]
dict for {scene slack} $slacks_before {
  puts [format "eco: as routed, %s (%s mode) setup %.1f ps, hold %.1f ps" $scene [dict get $scene_modes $scene] {*}$slack]
}

if {!$cell_work && $markers_before == 0} {
  keep_routed_database "nothing to repair (setup margin $eco_setup_margin ps, hold margin $eco_hold_margin ps)"
}

set cells_before [cell_snapshot]
set unwired_before [unwired_nets]
set statuses {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# repair on the extracted wires; nets that the repair makes get global routes
if {$cell_work} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental
  if {$limits_before > 0} {
    repair_design
  }
  if {$setup_work} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$routed_repair_options
  }
  if {$hold_work} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$routed_repair_options
  }

  # Paths from input ports left under the setup margin run mostly through hold buffers, which
  # setup repair leaves alone because a faster buffer costs hold. Each RVT buffer on them moves to
  # LVT, and back again if a path through it then falls under the hold margin at the fast corner.
  if {$setup_work} {
    set swapped 0
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -slack_max $eco_setup_margin \
        -group_path_count 100 -corner ss] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {![llength $cell]} continue
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF\w+)_ASAP7_75t_R$} $master -> base]} continue
        set name [get_full_name $cell]
        if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
        replace_cell $cell [get_lib_cells */${base}_ASAP7_75t_L]
        set hold [get_property [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner ff] 0] slack]
        if {$hold < $eco_hold_margin} {
          replace_cell $cell [get_lib_cells */$master]
        } else {
          incr swapped
        }
      }
    }
    puts "eco: $swapped buffers on paths from input ports swapped to LVT"
  }

  # Hold repair shifts neighbours to make room for its buffers, and locked cells would not be
  # resized at all. Cells that kept their master go back to where they were and are locked, so
  # that only new and resized cells move while they are legalized.
  set block_db [ord::get_db_block]
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master origin orient
    if {[[$inst getMaster] getName] ne $master} continue
    if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setOrigin {*}$origin
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose
  global_connect
}

# every net whose cells or pins changed loses its wires and is routed again
set cells_after [cell_snapshot]
set added {}
set resized {}
set moved {}
set removed {}
set touched {}
dict for {name cell} $cells_after {
  lassign $cell master origin orient nets
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master"
    lappend touched {*}[dict values $nets]
    continue
  }
  lassign [dict get $cells_before $name] old_master old_origin old_orient old_nets
  if {$old_master ne $master} {
    lappend resized "$name $old_master $master"
  } elseif {$old_origin ne $origin || $old_orient ne $orient} {
    lappend moved $name
  }
  if {$old_master ne $master || $old_origin ne $origin || $old_orient ne $orient || $old_nets ne $nets} {
    lappend touched {*}[dict values $old_nets] {*}[dict values $nets]
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed "$name [lindex $cell 0]"
    lappend touched {*}[dict values [lindex $cell 3]]
  }
}
foreach name [lsort -unique $touched] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted {}
foreach name [unwired_nets] {
  if {$name ni $unwired_before} {
    lappend rerouted $name
  }
}
if {$cell_work} {
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
}

if {![llength $rerouted] && $markers_before == 0} {
  keep_routed_database "the repair changed no cell"
}

# The nets of markers away from the blocks lose their wires and keep their guides, so that the
# router takes them again whole: from the wires left, it only tries the same corners again.
set ripped 0
foreach name $marker_nets {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
    incr ripped
  }
}
puts "eco: $ripped nets of router markers away from the blocks, or of a net's markers with itself, lose their wires: [join $marker_nets]"

# The router goes on from the wires that are left. A pin that it finds no way into (DRT-1231) can
# lie on a net that was not touched: that net loses its wires too, and the route runs once more.
set markers_report $reports/eco_drc.rpt
set route_options [list -output_drc $markers_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1]
for {set pass 0} {$pass < $route_passes} {incr pass} {
  if {[catch {detailed_route {*}$route_options} message]} {
    set blocked {}
    foreach {match pin} [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $message] {
      if {![regexp {^(.+)/([^/]+)$} $pin match inst_name pin_name]} continue
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
      }
    }
    if {![llength $blocked]} {
      error $message
    }
    puts "eco: no way into a pin on [llength $blocked] untouched nets, routed again: [join $blocked]"
    lappend rerouted {*}$blocked
    detailed_route {*}$route_options
  }
  # the mender between the calls, as in the routing stage, or the SRAM pin rows lose its patches
  if {$pass < $route_passes - 1 && [llength $route_mend_command]} {
    {*}$route_mend_command
  }
}

# An SRAM clock net that lost its wires lost its bridge between the two clock pins with them, and
# the router's report still names the gap that the bridge covered, so it is drawn again.
if {[info exists sram_route_arrangements] && "shared_pin_bridge" in $sram_route_arrangements} {
  source flow/sram_access.tcl
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      sram_bridge_shared_pins $inst $rerouted
    }
  }
}

check_antennas
lassign [marker_counts $markers_report] markers_after markers_after_at_blocks

# a pass of the router with no cell changed is kept only if it leaves fewer markers
if {![llength $added] && ![llength $resized] && ![llength $moved] && ![llength $removed] && $markers_after >= $markers_before} {
  keep_routed_database "no cell changed, and the router left $markers_after markers of $markers_before"
}

check_supplies
write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def

# what changed, and the timing on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $build_dir/8_eco.spef
read_spef $build_dir/8_eco.spef
set slacks_after [scene_slacks]
set limits_after [limit_violations]

foreach {label items} [list added $added resized $resized moved $moved removed $removed] {
  puts "eco: [llength $items] cells $label"
  foreach item $items {
    puts "eco:   $item"
  }
}
set rerouted [lsort -unique $rerouted]
puts "eco: [llength $rerouted] nets rerouted"
foreach name $rerouted {
  puts "eco:   $name"
}
puts [format "eco: router markers %d (%d at blocks) before, %d (%d at blocks) after" \
  $markers_before $markers_before_at_blocks $markers_after $markers_after_at_blocks]
puts [format "eco: slew, load and fanout violations %d before, %d after" $limits_before $limits_after]
foreach scene $scenes {
  lassign [dict get $slacks_before $scene] setup_before hold_before
  lassign [dict get $slacks_after $scene] setup_after hold_after
  puts [format "eco: %-9s setup %7.1f ps before, %7.1f after; hold %7.1f ps before, %7.1f after" \
    $scene $setup_before $setup_after $hold_before $hold_after]
}

foreach scene $scenes {
  report_checks -corner $scene -path_delay max -group_path_count 5 -format end > $reports/eco_setup_ends_$scene.rpt
  report_checks -corner $scene -path_delay min -group_path_count 5 -format end > $reports/eco_hold_ends_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
report_worst_paths
report_summary eco
