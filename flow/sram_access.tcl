# access to an SRAM's pin row: call sram_access with the macro instance (a dbInst) and the
# arrangements to apply, after the power grid and before global placement

# depths in um, measured outward from the pin edge
set sram_access_m4_band 1.0
set sram_access_m4_gap 0.072
set sram_access_m5_lanes 2.0
set sram_access_keepout 4.0
set sram_access_strap_pullback 0.144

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
      default {
        error "unknown SRAM access arrangement $arrangement"
      }
    }
  }
}
