# access to an SRAM's pin row: call sram_access with the macro instance (a dbInst) and the
# arrangements to apply, after the power grid and before global placement (m5_pair_track before
# detailed routing, shared_pin_bridge after it)

# depths in um, measured outward from the pin edge
set sram_access_m4_band 1.0
set sram_access_m4_gap 0.072
set sram_access_m5_lanes 2.0
set sram_access_keepout 4.0
set sram_access_strap_pullback 0.144
# A via's M4 overhangs its pin by 11 nm and the wide supply pins want 72 nm, so a pin closer than
# this to a supply pin end along the edge cannot take its via on the pin.
set sram_access_supply_reach 0.084

# the edge that holds the signal pins: side, edge coordinate, pins' span along it (dbu)
proc sram_pin_edge {inst} {
  set outline [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins [$iterm getBBox]
  }
  if {![llength $pins]} {
    error "[$inst getName] has no signal pins"
  }
  set distances [dict create \
    south [tcl::mathfunc::max {*}[lmap box $pins {expr {[$box yMin] - [$outline yMin]}}]] \
    north [tcl::mathfunc::max {*}[lmap box $pins {expr {[$outline yMax] - [$box yMax]}}]] \
    west [tcl::mathfunc::max {*}[lmap box $pins {expr {[$box xMin] - [$outline xMin]}}]] \
    east [tcl::mathfunc::max {*}[lmap box $pins {expr {[$outline xMax] - [$box xMax]}}]]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[dict get $distances $side] != 0} {
    error "the signal pins of [$inst getName] do not all lie on one edge"
  }
  switch $side {
    south {set edge [$outline yMin]}
    north {set edge [$outline yMax]}
    west {set edge [$outline xMin]}
    east {set edge [$outline xMax]}
  }
  if {$side in {south north}} {
    set low [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
  } else {
    set low [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
  }
  list $side $edge $low $high [lmap box $pins {
    expr {$side in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
  }]
}

# rectangle outside the pin edge: from near to far (outward, dbu) and from low to high along it
proc sram_band {side edge near far low high} {
  switch $side {
    south {list $low [expr {$edge - $far}] $high [expr {$edge - $near}]}
    north {list $low [expr {$edge + $near}] $high [expr {$edge + $far}]}
    west {list [expr {$edge - $far}] $low [expr {$edge - $near}] $high}
    east {list [expr {$edge + $near}] $low [expr {$edge + $far}] $high}
  }
}

# the band over the macro, along its pin edge, that the grid's M5 straps must stay out of
proc sram_strap_band {inst} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  lassign [sram_pin_edge $inst] side edge
  set box [$inst getBBox]
  set depth [expr {round($::sram_access_strap_pullback * $dbu)}]
  if {$side in {south north}} {
    set rect [sram_band $side $edge 0 [expr {-$depth}] [$box xMin] [$box xMax]]
  } else {
    set rect [sram_band $side $edge 0 [expr {-$depth}] [$box yMin] [$box yMax]]
  }
  lassign $rect x1 y1 x2 y2
  list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

# Before pdngen: an M5 obstruction over the pin edge, which the grid's straps and their vias keep
# out of. sram_access takes it away again after the grid.
proc sram_hold_straps_back {inst} {
  set block [$inst getBlock]
  odb::dbObstruction_create $block [[[$block getDataBase] getTech] findLayer M5] {*}[sram_strap_band $inst]
}

# spans of the supply pins along the pin edge (dbu)
proc sram_supply_spans {inst side} {
  set transform [$inst getTransform]
  set spans {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        if {$side in {south north}} {
          lappend spans [list [$rect xMin] [$rect xMax]]
        } else {
          lappend spans [list [$rect yMin] [$rect yMax]]
        }
      }
    }
  }
  lsort -unique $spans
}

# gap along the edge from a pin to the nearest supply span, and the side it lies on (-1 lower, 1 upper)
proc sram_supply_gap {centre half spans} {
  set best {}
  foreach span $spans {
    lassign $span low high
    if {$low < $centre + $half && $high > $centre - $half} {
      return {0 0}
    }
    if {$low >= $centre + $half} {
      set gap [list [expr {$low - $centre - $half}] 1]
    } else {
      set gap [list [expr {$centre - $half - $high}] -1]
    }
    if {![llength $best] || [lindex $gap 0] < [lindex $best 0]} {
      set best $gap
    }
  }
  return $best
}

proc sram_access {inst arrangements} {
  set block [$inst getBlock]
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [sram_pin_edge $inst] side edge low high centres
  set name [$inst getName]

  foreach arrangement $arrangements {
    switch $arrangement {
      m4_band {
        # No M4 in a band in front of the pins, so that the router cannot jog along the pin row
        # there; the pins are then reached by M5 straight onto them.
        set depth [expr {round($::sram_access_m4_band * $dbu)}]
        set margin [expr {round(0.5 * $dbu)}]
        set gap [expr {round($::sram_access_m4_gap * $dbu)}]
        set rect [sram_band $side $edge $gap $depth [expr {$low - $margin}] [expr {$high + $margin}]]
        odb::dbObstruction_create $block [$tech findLayer M4] {*}$rect
        puts "$name: M4 blocked [expr {$depth / double($dbu)}] um in front of the $side pin edge"
      }
      m5_lanes {
        # M5 in front of the pins only on the tracks that line up with a pin
        set layer [$tech findLayer M5]
        set depth [expr {round($::sram_access_m5_lanes * $dbu)}]
        set pitch [$layer getPitch]
        set half [expr {[$layer getWidth] / 2}]
        set spacing [$layer getSpacing]
        set lanes [lsort -integer -unique $centres]
        set start [expr {$low - $pitch}]
        set count 0
        foreach centre [concat $lanes [expr {$high + $pitch + $half + $spacing}]] {
          set stop [expr {$centre - $half - $spacing}]
          if {$stop > $start} {
            odb::dbObstruction_create $block $layer {*}[sram_band $side $edge 0 $depth $start $stop]
            incr count
          }
          set start [expr {$centre + $half + $spacing}]
        }
        puts "$name: M5 kept to [llength $lanes] pin lanes for [expr {$depth / double($dbu)}] um ($count blockages)"
      }
      m5_pair_track {
        # Two neighbouring pins that both end near a supply pin, on their outer sides, each step
        # their via one M5 track inward, since a via on the pin breaks the 72 nm wide-metal
        # spacing. Those tracks are 48 nm apart, under V4's cut spacing, and the two vias' M4
        # then short. Block the track beside the pin nearer its supply pin, which keeps its via
        # on the pin, so that only its neighbour steps.
        set layer [$tech findLayer M5]
        set pitch [$layer getPitch]
        set half [expr {[$layer getWidth] / 2}]
        set reach [expr {round($::sram_access_supply_reach * $dbu)}]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          set box [$iterm getBBox]
          set pin_half [expr {($side in {south north} ? [$box dx] : [$box dy]) / 2}]
          break
        }
        set spans [sram_supply_spans $inst $side]
        set pins [lsort -integer -unique $centres]
        set count 0
        foreach lower [lrange $pins 0 end-1] upper [lrange $pins 1 end] {
          lassign [sram_supply_gap $lower $pin_half $spans] lower_gap lower_direction
          lassign [sram_supply_gap $upper $pin_half $spans] upper_gap upper_direction
          if {$lower_gap == 0 || $upper_gap == 0 || $lower_gap >= $reach || $upper_gap >= $reach} continue
          if {$lower_direction != -1 || $upper_direction != 1} continue
          if {$upper - $lower > 3 * $pitch} continue
          if {$lower_gap < $upper_gap} {
            set track [expr {$lower + $pitch}]
          } else {
            set track [expr {$upper - $pitch}]
          }
          set rect [sram_band $side $edge [expr {-$pitch}] $pitch [expr {$track - $half}] [expr {$track + $half}]]
          odb::dbObstruction_create $block $layer {*}$rect
          incr count
        }
        puts "$name: M5 blocked on $count tracks between pin pairs near supply pin ends"
      }
      keepout {
        # cells kept back from the pin edge, so that wires turn up to M5 clear of the row
        set depth [expr {round($::sram_access_keepout * $dbu)}]
        set box [$inst getBBox]
        if {$side in {south north}} {
          set rect [sram_band $side $edge 0 $depth [$box xMin] [$box xMax]]
        } else {
          set rect [sram_band $side $edge 0 $depth [$box yMin] [$box yMax]]
        }
        # soft, since the tap cells already stand in the band and a hard blockage would fail them
        set blockage [odb::dbBlockage_create $block {*}$rect]
        $blockage setSoft
        puts "$name: no cells within [expr {$depth / double($dbu)}] um of the $side pin edge"
      }
      strap_pullback {
        set band [sram_strap_band $inst]
        set removed 0
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          if {[[$box getTechLayer] getName] eq "M5" &&
              [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $band} {
            odb::dbObstruction_destroy $obstruction
            incr removed
          }
        }
        if {!$removed} {
          error "$name: no M5 obstruction held the grid back from the pin edge; call sram_hold_straps_back before pdngen"
        }
        puts "$name: grid's M5 straps held [expr {$::sram_access_strap_pullback}] um back from the $side pin edge"
      }
      shared_pin_bridge {
        # drawn after detailed routing, by sram_bridge_shared_pins
      }
      default {
        error "unknown SRAM access arrangement $arrangement"
      }
    }
  }
}

# Two neighbouring pins of one net (the SRAM's read and write clocks) each get an M4 patch toward
# the other, and the router leaves the 22 nm between the patches open at times, which breaks the
# end-of-line rules against itself. After detailed routing the net gets an M4 bridge between the
# two pins, the pins' own height, as the router's mender draws it where it closes the gap. With a
# list of nets, only those get it.
proc sram_bridge_shared_pins {inst {nets {}}} {
  lassign [sram_pin_edge $inst] side
  set tech [[[$inst getBlock] getDataBase] getTech]
  set layer [$tech findLayer M4]
  set pitch [[$tech findLayer M5] getPitch]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set along [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]
    lappend pins [list $along $iterm]
  }
  set pins [lsort -integer -index 0 $pins]
  set count 0
  foreach first [lrange $pins 0 end-1] second [lrange $pins 1 end] {
    set net [[lindex $first 1] getNet]
    if {$net eq "NULL" || $net ne [[lindex $second 1] getNet] || [$net getWire] eq "NULL"} continue
    if {[llength $nets] && [$net getName] ni $nets} continue
    set near [[lindex $first 1] getBBox]
    set far [[lindex $second 1] getBBox]
    if {$side in {south north}} {
      set gap [expr {[$far xMin] - [$near xMax]}]
      set x [expr {([$near xMax] + [$far xMin]) / 2}]
      set y [expr {([$near yMin] + [$near yMax]) / 2}]
      set rect [list [expr {-$gap / 2}] [expr {-[$near dy] / 2}] [expr {$gap - $gap / 2}] [expr {[$near dy] / 2}]]
    } else {
      set gap [expr {[$far yMin] - [$near yMax]}]
      set x [expr {([$near xMin] + [$near xMax]) / 2}]
      set y [expr {([$near yMax] + [$far yMin]) / 2}]
      set rect [list [expr {-[$near dx] / 2}] [expr {-$gap / 2}] [expr {[$near dx] / 2}] [expr {$gap - $gap / 2}]]
    }
    if {$gap <= 0 || $gap > 3 * $pitch} continue
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect {*}$rect
    $encoder end
    incr count
    puts "[$inst getName]: [$net getName] bridged on M4 between its two pins, [expr {$gap / 1000.0}] um apart"
  }
  return $count
}
