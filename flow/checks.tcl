# checks that stop the flow, and the figures that the run records take

# constraints, failing on any command that names nothing
proc read_constraints {file} {
  sta::with_output_to_variable messages {
    read_sdc $file
  }
  puts -nonewline $messages
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|does nothing|matches nothing|is empty)} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    error "constraints name objects that do not exist:\n[join $unmatched "\n"]"
  }
}

# every endpoint timed. An output that a tie cell drives, or a block pin that the block's model
# gives no arc (a scan output tied low until the chains are stitched), has no path and is left out.
# check_setup also lists a block pin that only a set_max_delay reaches, which is timed: such a pin
# counts as constrained when report_checks finds a path to it.
proc check_unconstrained {} {
  set report $::build_dir/reports/check_setup.rpt
  check_setup -verbose > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set listing 0
  set untimed {}
  set constant {}
  set bounded {}
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      set listing [string match "*unconstrained endpoint*" $line]
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [driven_by_constant $bterm]} {
      lappend constant $name
    } elseif {$bterm eq "NULL" && [has_timed_path $name]} {
      lappend bounded $name
    } else {
      lappend untimed $name
    }
  }
  if {[llength $constant]} {
    puts "constant outputs without a timed path: [llength $constant] ([lrange $constant 0 7])"
  }
  if {[llength $bounded]} {
    puts "block pins timed by a path delay alone: [llength $bounded] ([lrange $bounded 0 7])"
  }
  if {[llength $untimed]} {
    error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 9] (see $report)"
  }
  puts "unconstrained endpoints: 0"
}

proc has_timed_path {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  sta::with_output_to_variable paths {
    report_checks -to $pin -path_delay max -format end
  }
  return [regexp {\(MET\)|\(VIOLATED\)} $paths]
}

proc driven_by_constant {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match "TIE*" [$master getName]]} {
      return 1
    }
    if {[$master isBlock]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [expr {$pin ne "" && [llength [get_timing_edges -to $pin]] == 0}]
    }
  }
  return 0
}

# blocks placed, fixed, inside the core, on the manufacturing grid, in their planned orientation, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not placed and fixed ([$inst getPlacementStatus])"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[dict exists $::macro_orientation $master] && [$inst getOrient] ne [dict get $::macro_orientation $master]} {
      lappend faults "$name is turned [$inst getOrient], planned [dict get $::macro_orientation $master]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal blocks:\n[join $faults "\n"]"
  }
  puts "blocks checked: [expr {[llength $boxes] / 2}]"
}

# every supply pin on its net, and each supply net one connected grid
proc check_supplies {args} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins off their nets, such as:\n[join [lrange $faults 0 9] "\n"]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args -error_file $::build_dir/reports/grid_$net.rpt
  }
  puts "supplies checked: VDD VSS"
}

# utilization as the plan defines it: standard cells with taps and buffers, not fill, over the rows,
# which the floorplan cuts around blocks and their halos
proc utilization_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  set cells 0
  set slvt 0
  set lvt 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "FILLER*" [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match "TAPCELL*" [$master getName]]} {
      incr taps
      continue
    }
    incr cells
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    } elseif {[string match "*_L" [$master getName]]} {
      incr lvt
    }
  }
  set scale [expr {double($dbu) * $dbu}]
  dict create cells $cells taps $taps slvt $slvt lvt $lvt \
    cell_area [expr {$cell_area / $scale}] row_area [expr {$row_area / $scale}] \
    utilization [expr {100.0 * $cell_area / max($row_area, 1.0)}] \
    slvt_share [expr {100.0 * $slvt / max($cells, 1)}] lvt_share [expr {100.0 * $lvt / max($cells, 1)}]
}

proc report_floorplan_utilization {} {
  set figures [utilization_figures]
  puts [format "floorplan: rows %.1f um2, cells with taps %.1f um2, utilization %.1f%% before repair (target %s%%)" \
    [dict get $figures row_area] [dict get $figures cell_area] [dict get $figures utilization] $::target_utilization]
}

# figures of a stage, printed and kept as key value lines for the run records
proc report_summary {stage} {
  set figures [utilization_figures]
  set summary [dict create \
    stage $stage \
    wns_ps [format %.1f [sta::worst_slack -max]] \
    tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_ps [format %.1f [sta::worst_slack -min]] \
    cells [dict get $figures cells] \
    taps [dict get $figures taps] \
    cell_area_um2 [format %.1f [dict get $figures cell_area]] \
    row_area_um2 [format %.1f [dict get $figures row_area]] \
    utilization_pct [format %.1f [dict get $figures utilization]] \
    slvt_pct [format %.1f [dict get $figures slvt_share]] \
    lvt_pct [format %.1f [dict get $figures lvt_share]]]
  set handle [open $::build_dir/reports/${stage}_summary.txt w]
  dict for {key value} $summary {
    puts $handle "$key $value"
    puts "$key $value"
  }
  close $handle
}

# tree latency and skew of every clock at each loaded corner
proc report_clock_latency_figures {file} {
  set text ""
  foreach corner [expr {[llength $::corners] ? $::corners : {""}}] {
    set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
    sta::with_output_to_variable latency {
      report_clock_latency {*}$options -include_internal_latency -digits 1
    }
    sta::with_output_to_variable skew {
      report_clock_skew {*}$options -include_internal_latency -digits 1
    }
    append text "corner $corner\n" $latency "\n" $skew "\n"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts -nonewline $text
}
