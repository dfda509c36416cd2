# The SRAMs' clock pins leave the tree while it is built: the builder would put them on a macro tree
# of their own, clocked apart from the registers. They go onto the register tree after it.
set db_block [ord::get_db_block]
set sram_pins {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Each bank clock runs through its port buffer straight to its partition, whose own tree starts
# there: more buffers would come on top of the ADC inputs' hold, which counts from the port.
set bank_clock_nets {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "cpnc_bank"} {
    lappend bank_clock_nets [[[$inst findITerm bank_clk] getNet] getName]
  }
}
set_cts_config -skip_nets [concat {bank_clk0 bank_clk1 bank_clk2 bank_clk3} $bank_clock_nets]

# one tree from the core_clk pin at the north centre, through the five root gates, to the top's
# registers and the partitions' core_clk and core_gclk pins, which it balances by the partitions' latency
# The slew aim is held to 30 ps at SS: routed through the crowded strip, leaves built to the library's
# limit reached 81 ps at TT at the output registers, over sign-off's 60.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40 -max_slew 30

# the nets of a tree below a net that drive register clock pins
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "BUF*" $master] || [string match "INV*" $master]} {
        lappend pending [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# each SRAM clock pin onto the nearest leaf net of its own tree
foreach {iterm net} $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    lassign [driver_centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree below [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$db_block getDbUnitsPerMicron])}]]
}

# An SRAM's two clock pins load 50 fF, five times a leaf's registers, and took that leaf's slew to
# 120 ps at the slow corner. Each SRAM's pair gets a buffer of its own on its leaf.
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set read_clock [$inst findITerm rclk]
  set write_clock [$inst findITerm wclk]
  if {[$write_clock getNet] ne [$read_clock getNet]} {
    set leaf [$read_clock getNet]
    $write_clock disconnect
    $write_clock connect $leaf
  }
  set name [$inst getName]
  set label [string map {. _} $name]_clock
  insert_buffer -load_pins [list $name/rclk $name/wclk] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name $label -net_name $label
}
