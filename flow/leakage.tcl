source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/8_eco.odb
source $platform_dir/setRC.tcl
set reports $build_dir/reports
set block_db [ord::get_db_block]

# sign-off's modes at both corners, as in the ECO stage, whose hold margin stands here too
set scene_libraries [dict create ss $::env(FLOW_LIBS) ff $::env(FLOW_LIBS_FF)]
source flow/$block/eco.tcl
source flow/$block/leakage.tcl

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
foreach scene [sta::scenes] {
  lappend scenes [$scene name]
}

# one extraction serves the whole stage, which changes no wire
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $build_dir/9_leakage.spef
read_spef $build_dir/9_leakage.spef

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

# leakage at SS in W, standard cells and blocks apart
proc leakage_figures {file} {
  sta::with_output_to_variable text {
    report_power -corner ss -digits 4
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  set figures {}
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text match leakage]} {
      error "report_power gave no $group row"
    }
    dict set figures $group $leakage
  }
  dict create cells [expr {[dict get $figures Total] - [dict get $figures Macro] - [dict get $figures Pad]}] \
    blocks [dict get $figures Macro]
}

# cells by threshold voltage
proc vt_counts {} {
  set counts [dict create SL 0 L 0 R 0 other 0]
  foreach inst [$::block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} continue
    if {[regexp $::vt_pattern [$master getName] match stem vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc vt_shares {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  format "SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%) of %d cells" \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] $total
}

# every cell with its master, place and the nets on its pins
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block_db getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $nets]
  }
  return $cells
}

# the kit names the threshold voltage in the suffix
set vt_pattern {^(.+_ASAP7_75t_)(SL|L|R)$}

# Size, site, symmetry, pins and obstructions of a master. The implant layers are left out,
# because they are what sets the threshold voltage.
proc master_outline {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [box_outline $box]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} continue
    lappend obstructions [box_outline $box]
  }
  set site [$master getSite]
  list [$master getWidth] [$master getHeight] [expr {$site eq "NULL" ? "" : [$site getName]}] [$master getType] \
    [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90] [lsort -index 0 $pins] [lsort $obstructions]
}

proc box_outline {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    set name "via [[$box getTechVia] getName]"
  } else {
    set name [$layer getName]
  }
  list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The same cell at another threshold voltage. A twin whose LEF differs in anything but the implant
# layers, or that some corner lacks, is refused, and the cell keeps its master.
set twins {}
set refused_masters {}
proc vt_twin {master_name vt} {
  if {[dict exists $::twins $master_name $vt]} {
    return [dict get $::twins $master_name $vt]
  }
  regexp $::vt_pattern $master_name match stem
  set name $stem$vt
  set twin [[ord::get_db] findMaster $name]
  set reason ""
  if {$twin eq "NULL"} {
    set reason "no master $name"
  } elseif {[master_outline [[ord::get_db] findMaster $master_name]] ne [master_outline $twin]} {
    set reason "$name differs in size, pins or obstructions"
  } elseif {[llength [get_lib_cells -quiet */$name]] < [llength $::corners]} {
    set reason "$name lacks a Liberty view at some corner"
  }
  if {$reason ne ""} {
    dict set ::refused_masters $master_name $reason
    set name ""
  }
  dict set ::twins $master_name $vt $name
  return $name
}

# timing cells by database name; the two spell escaped characters apart
proc cell_name {cell} {
  [sta::sta_to_db_inst $cell] getName
}
set timing_cells {}
foreach cell [get_cells -hierarchical *] {
  dict set timing_cells [cell_name $cell] $cell
}

# Cells on the clock network (tree buffers, clock gates) stay as they are, because their delay moves
# the skew of every path they clock. So do dont_touch cells.
set fixed_cells {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || ![regexp $vt_pattern [$master getName]] || ![dict exists $timing_cells $name]} continue
  if {[$inst isDoNotTouch]} {
    dict set fixed_cells $name dont_touch
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set fixed_cells $name clock
    }
  }
  foreach pin [get_pins -quiet -of_objects [dict get $timing_cells $name] -filter "direction==output"] {
    if {[sta::is_clock $pin]} {
      dict set fixed_cells $name clock
    }
  }
}

# Port paths. Flat timing across the hierarchy reads them with the other level's cells and wires,
# and the top is laid out against the partition's model of them, so their cells (the fan-out of
# the inputs and the fan-in of the outputs up to the registers) stay as they are.
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  set name [expr {[get_full_name $cell] eq "" ? "" : [cell_name $cell]}]
  if {[dict exists $timing_cells $name] && ![dict exists $fixed_cells $name]} {
    dict set fixed_cells $name port
  }
}

# Paths through the data pins of blocks (partitions, SRAMs) keep leakage_block_margin over the
# floor, and so must the cells on them.
set block_ins {}
set block_outs {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects [dict get $timing_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend block_ins $pin
    } else {
      lappend block_outs $pin
    }
  }
}
set block_cells {}
if {[llength $block_ins] + [llength $block_outs]} {
  set block_floor [expr {$leakage_setup_floor + $leakage_block_margin}]
  foreach cell [concat [get_fanout -from $block_outs -only_cells] [get_fanin -to $block_ins -only_cells]] {
    if {[get_full_name $cell] ne ""} {
      dict set block_cells [cell_name $cell] 1
    }
  }
}

# worst path to every endpoint under a slack, as a dict of endpoint to {slack path}
proc paths_under {delay slack args} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 1000000 \
      -endpoint_path_count 1 {*}$args] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set path_slack [get_property $path slack]
    if {![dict exists $found $endpoint] || $path_slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $path_slack $path]
    }
  }
  return $found
}

# Checks of every step: setup over the floor, hold over the ECO stage's margin, paths through
# block pins over theirs. An endpoint already under its floor may lose 0.2 ps, because port delays
# count from a register's clock pin, whose arrival moves a little when other registers on its clock
# net change their pin capacitance. Port paths, and paths from one clock to another, whose sources
# the other level skews (core_gclk comes from core_clk through the top's root gate), have a floor
# above any slack.
set leakage_loss_below_floor 0.2
set checks [list [list setup max $leakage_setup_floor {}] [list hold min $eco_hold_margin {}]]
foreach query [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
  lappend checks [list "port setup" max 1e6 $query] [list "port hold" min 1e6 $query]
}
foreach mode $eco_modes {
  set_mode $mode
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} continue
      set query [list -from $launch -to $capture]
      lappend checks [list "clock crossing setup" max 1e6 $query] [list "clock crossing hold" min 1e6 $query]
    }
  }
}
if {[dict size $block_cells]} {
  lappend checks [list "block pin setup" max $block_floor [list -through [concat $block_ins $block_outs]]]
}

# paths that break a check
proc broken_paths {} {
  set broken {}
  foreach check $::checks before $::slacks_before {
    lassign $check kind delay floor query
    dict for {endpoint found} [paths_under $delay $floor {*}$query] {
      lassign $found slack path
      if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - $::leakage_loss_below_floor} {
        lappend broken [list $kind $endpoint $slack $path]
      }
    }
  }
  return $broken
}

# Swapped cells that can have broken a path, nearest first: on the path or its clock paths, then on
# their nets, then in the endpoint's fan-in. A neighbour counts because the timer carries the worst
# slew of any input to a cell's output.
proc path_culprits {path_end batch} {
  set pins [[$path_end path] pins]
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL"} {
    lappend pins {*}[$clock_path pins]
  }
  set path_cells {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_full_name $cell] ne ""} {
      dict set path_cells [cell_name $cell] $cell
    }
  }
  set found [batch_cells [dict keys $path_cells] $batch]
  if {[llength $found]} {
    return $found
  }

  set neighbours {}
  foreach pin [get_pins -quiet -of_objects [dict values $path_cells]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach net_pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $net_pin]
      if {[get_full_name $cell] ne ""} {
        lappend neighbours [cell_name $cell]
      }
    }
  }
  set found [batch_cells $neighbours $batch]
  if {[llength $found]} {
    return $found
  }

  set fanin {}
  foreach cell [get_fanin -to [$path_end pin] -only_cells] {
    if {[get_full_name $cell] ne ""} {
      lappend fanin [cell_name $cell]
    }
  }
  batch_cells $fanin $batch
}

proc batch_cells {names batch} {
  set found {}
  foreach name $names {
    if {[dict exists $batch $name]} {
      dict set found $name 1
    }
  }
  dict keys $found
}

# swapped cells at or beside pins that break a slew, load or fanout limit
proc limit_culprits {batch} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set culprits {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line match name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    set pins [expr {$net eq "" ? $pin : [get_pins -quiet -of_objects $net]}]
    foreach net_pin $pins {
      set cell [get_cells -quiet -of_objects $net_pin]
      if {$cell eq "" || [get_full_name $cell] eq ""} continue
      set cell [cell_name $cell]
      if {[dict exists $batch $cell]} {
        dict set culprits $cell 1
      }
    }
  }
  dict keys $culprits
}

proc swap_master {name master_name} {
  replace_cell [dict get $::timing_cells $name] [lindex [get_lib_cells */$master_name] 0]
}

# A port delay counts from another register's clock pin, which its path does not show. Where no
# other culprit is found, the swapped registers are taken back before the whole step.
proc registers_of {batch} {
  set registers {}
  foreach name [dict keys $batch] {
    if {[[[$::block_db findInst $name] getMaster] isSequential]} {
      lappend registers $name
    }
  }
  return $registers
}

# worst setup slack through a cell over every scene, in ps
proc cell_setup_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [dict get $::timing_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the state before
set cells_before [cell_snapshot]
set counts_before [vt_counts]
set scene_slacks_before [scene_slacks]
set limits_before [limit_violations]
set leakage_before [leakage_figures $reports/leakage_power_before.rpt]
set slacks_before {}
foreach check $checks {
  lassign $check kind delay floor query
  set ends {}
  dict for {endpoint found} [paths_under $delay $floor {*}$query] {
    dict set ends $endpoint [lindex $found 0]
  }
  lappend slacks_before $ends
}

puts [format "leakage: before, %s" [vt_shares $counts_before]]
puts [format "leakage: before, leakage at SS %.4f mW in standard cells, %.4f mW in blocks" \
  [expr {1e3 * [dict get $leakage_before cells]}] [expr {1e3 * [dict get $leakage_before blocks]}]]
puts [format "leakage: setup floor %.1f ps, hold floor %.1f ps, %d cells on paths through %d block pins %s" \
  $leakage_setup_floor $eco_hold_margin [dict size $block_cells] [expr {[llength $block_ins] + [llength $block_outs]}] \
  [expr {[dict size $block_cells] ? [format "over %.1f ps" $block_floor] : ""}]]
puts [format "leakage: %d cells held: %d clock, %d dont_touch, %d on port paths" [dict size $fixed_cells] \
  [llength [lsearch -all [dict values $fixed_cells] clock]] [llength [lsearch -all [dict values $fixed_cells] dont_touch]] \
  [llength [lsearch -all [dict values $fixed_cells] port]]]

# Two passes, SLVT to LVT and LVT to RVT. Each step of a pass swaps every cell with at least its
# guard of slack over the floor, then takes back the swaps near every broken path until none is
# left. A cell taken back keeps its master for the rest of the pass.
set cell_names [lsort [lmap inst [$block_db getInsts] {$inst getName}]]
set swapped {}
set pass_counts {}
foreach {from_vt to_vt} {SL L L R} {
  set refused {}
  foreach guard $leakage_guards {
    set threshold [expr {$leakage_setup_floor + $guard}]
    set batch {}
    foreach name $cell_names {
      if {[dict exists $fixed_cells $name] || [dict exists $refused $name] || ![dict exists $timing_cells $name]} continue
      set inst [$block_db findInst $name]
      set master_name [[$inst getMaster] getName]
      if {![regexp $vt_pattern $master_name match stem vt] || $vt ne $from_vt} continue
      set twin [vt_twin $master_name $to_vt]
      set needed [expr {[dict exists $block_cells $name] ? $block_floor + $guard : $threshold}]
      if {$twin eq "" || [cell_setup_slack $name] < $needed} continue
      dict set batch $name $master_name
    }
    set tried [dict size $batch]
    dict for {name master_name} $batch {
      swap_master $name [vt_twin $master_name $to_vt]
    }

    set rounds 0
    while {[dict size $batch]} {
      set culprits {}
      foreach broken [broken_paths] {
        lassign $broken kind endpoint slack path
        set found [path_culprits $path $batch]
        if {![llength $found]} {
          set found [registers_of $batch]
        }
        if {![llength $found]} {
          puts [format "leakage: %s path to %s at %.1f ps has no swapped cell near it; the step is taken back" \
            $kind $endpoint $slack]
          set culprits [dict keys $batch]
          break
        }
        lappend culprits {*}$found
      }
      if {[limit_violations] > $limits_before} {
        set found [limit_culprits $batch]
        lappend culprits {*}[expr {[llength $found] ? $found : [dict keys $batch]}]
      }
      set culprits [lsort -unique $culprits]
      if {![llength $culprits]} break
      foreach name $culprits {
        swap_master $name [dict get $batch $name]
        dict unset batch $name
        dict set refused $name 1
      }
      incr rounds
    }
    dict for {name master_name} $batch {
      dict lappend swapped $name $master_name
    }
    dict incr pass_counts $from_vt-$to_vt [dict size $batch]
    puts [format "leakage: %s to %s at %.0f ps of slack or more: %d tried, %d kept, %d taken back in %d rounds" \
      $from_vt $to_vt $threshold $tried [dict size $batch] [expr {$tried - [dict size $batch]}] $rounds]
  }

  # hold and setup again, after the pass
  dict for {scene slack} [scene_slacks] {
    puts [format "leakage: after %s to %s, %-9s setup %7.1f ps, hold %7.1f ps" $from_vt $to_vt $scene {*}$slack]
  }
  if {[llength [broken_paths]]} {
    error "the pass from $from_vt to $to_vt ends with a broken check"
  }
}

# only masters changed, each to its twin
set cells_after [cell_snapshot]
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "the stage changed the number of cells"
}
dict for {name cell} $cells_after {
  lassign $cell master origin orient nets
  lassign [dict get $cells_before $name] old_master old_origin old_orient old_nets
  if {$origin ne $old_origin || $orient ne $old_orient || $nets ne $old_nets} {
    error "$name moved or changed its nets"
  }
  if {$master ne $old_master && (![regexp $vt_pattern $old_master match stem] || ![regexp $vt_pattern $master match new_stem] \
      || $stem ne $new_stem || [vt_twin $old_master [string range $master [string length $stem] end]] ne $master)} {
    error "$name changed from $old_master to $master, which is no twin of it"
  }
}

check_supplies
write_db $build_dir/9_leakage.odb
write_def $build_dir/9_leakage.def

# figures before and after
set counts_after [vt_counts]
set scene_slacks_after [scene_slacks]
set limits_after [limit_violations]
set leakage_after [leakage_figures $reports/leakage_power_after.rpt]

set handle [open $reports/leakage_swaps.rpt w]
puts $handle "cells swapped to a higher threshold voltage, with their masters before and after"
foreach name [lsort [dict keys $swapped]] {
  puts $handle "$name [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0]"
}
close $handle

set lines {}
dict for {master_name reason} $refused_masters {
  lappend lines "refused twin of $master_name: $reason"
}
foreach {from_vt to_vt} {SL L L R} {
  lappend lines [format "cells swapped %s to %s: %d" $from_vt $to_vt [dict get $pass_counts $from_vt-$to_vt]]
}
lappend lines "before: [vt_shares $counts_before]" "after:  [vt_shares $counts_after]"
foreach scene $scenes {
  lassign [dict get $scene_slacks_before $scene] setup_before hold_before
  lassign [dict get $scene_slacks_after $scene] setup_after hold_after
  lappend lines [format "%-9s setup %7.1f ps before, %7.1f after; hold %7.1f ps before, %7.1f after" \
    $scene $setup_before $setup_after $hold_before $hold_after]
}
lappend lines [format "slew, load and fanout violations %d before, %d after" $limits_before $limits_after]
foreach group {cells blocks} label {"standard cells" "blocks"} {
  lappend lines [format "leakage at SS, %s: %.4f mW before, %.4f mW after" $label \
    [expr {1e3 * [dict get $leakage_before $group]}] [expr {1e3 * [dict get $leakage_after $group]}]]
}
set handle [open $reports/leakage.rpt w]
foreach line $lines {
  puts $handle $line
  puts "leakage: $line"
}
close $handle

foreach scene $scenes {
  report_checks -corner $scene -path_delay max -group_path_count 5 -format end > $reports/leakage_setup_ends_$scene.rpt
  report_checks -corner $scene -path_delay min -group_path_count 5 -format end > $reports/leakage_hold_ends_$scene.rpt
}
report_summary leakage
