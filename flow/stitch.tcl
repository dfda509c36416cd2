source flow/setup.tcl
source flow/chains.tcl

read_db $build_dir/3_spares.odb

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# the port that a clock net comes from, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# odb gives a bus bit's brackets escaped
proc first_stage {inst} {
  regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]
}

proc in_synchronizer {inst} {
  regexp {(^|\.)u_\w*sync\.stage\d} [$inst getName]
}

proc falling {inst} {
  string match "SDFL*" [[$inst getMaster] getName]
}

# A spare flop ends no chain: it keeps its SDFHx1 through repair, too weak for the scan output's
# wire, and an ECO may take it up.
proc spare {inst} {
  string match "spare_*" [$inst getName]
}

# a flop whose clock passes a clock gate of this level on the way from its port
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc distance {a b} {
  lassign [centre $a] x0 y0
  lassign [centre $b] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# flops by domain; the falling-edge flops are kept apart and join a core chain as one run
set flops {bank {} core {}}
set falling_flops {}
foreach inst [$db_block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[falling $inst]} {
    if {$source ne "core_clk"} {
      error "falling-edge scan flop [$inst getName] is clocked from $source, not core_clk"
    }
    lappend falling_flops $inst
  } elseif {[string match "bank_clk*" $source]} {
    dict lappend flops bank $inst
  } elseif {$source in {core_clk core_gclk}} {
    dict lappend flops core $inst
  } else {
    error "scan flop [$inst getName] has no clock port ($source)"
  }
}

# chains of each domain in the plan's order
set plan [dict get $chain_plan $block]
set domain_chains {}
dict for {chain settings} $plan {
  dict lappend domain_chains [dict get $settings domain] $chain
}
foreach domain [dict keys $flops] {
  if {[llength [dict get $flops $domain]] && ![dict exists $domain_chains $domain]} {
    error "[llength [dict get $flops $domain]] flops on $domain clocks, and no chain for them"
  }
}

# Each domain is cut into equal groups across the group axis, one a chain, and each group is walked
# out along one half and back along the other, so that a chain starts and ends near its scan pins.
# Within a half the walk goes back and forth across bands of scan_band um.
proc order_group {flops pin_along} {
  set group_axis $::scan_group_axis
  set along [expr {$group_axis eq "x" ? 1 : 0}]
  set across [expr {1 - $along}]
  set points {}
  foreach inst $flops {
    set point [centre $inst]
    lappend points [list $inst [expr {abs([lindex $point $along] - $pin_along)}] [lindex $point $across]]
  }
  set points [lsort -real -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {out back} {
    set bands {}
    foreach point $part {
      dict lappend bands [expr {int([lindex $point 1] / $::scan_band)}] $point
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {$direction eq "back"} {
      set band_order [lreverse $band_order]
    }
    set step 0
    foreach band $band_order {
      set members [lsort -real -index 2 [dict get $bands $band]]
      if {$step % 2} {
        set members [lreverse $members]
      }
      foreach point $members {
        lappend order [lindex $point 0]
      }
      incr step
    }
  }
  return $order
}

proc split_equal {items count} {
  set groups {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc buffer_between {name from_net to_net location} {
  set inst [odb::dbInst_create $::db_block $::buffer_master $name]
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $to_net
  $inst setLocation [expr {round([lindex $location 0] * $::dbu)}] [expr {round([lindex $location 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# the scan output's net, freed of the tie cell that held it low and of the buffers after it
proc free_output {name} {
  set net [[$::db_block findBTerm $name] getNet]
  set driver_net $net
  while {$driver_net ne "NULL"} {
    set driver NULL
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match "TIE*" $master] && ![string match "BUF*" $master]} {
      error "$name is driven by [$inst getName] ($master), not by a tie cell"
    }
    set input NULL
    if {[string match "BUF*" $master]} {
      set input [[$inst findITerm A] getNet]
    }
    $driver disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} break
    odb::dbInst_destroy $inst
    if {$input eq "NULL" || [llength [$input getBTerms]]} break
    set loads 0
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} break
    set driver_net $input
  }
  return $net
}

set sort_axis [expr {$scan_group_axis eq "x" ? 0 : 1}]
set chains {}
dict for {domain chain_list} $domain_chains {
  set members [lsort -real -command {apply {{a b} {
    expr {[lindex [centre $a] $::sort_axis] < [lindex [centre $b] $::sort_axis] ? -1 : 1}
  }}} [dict get $flops $domain]]
  # chains in the order of their scan inputs along the group axis
  set by_pin [lsort -real -command {apply {{a b} {
    expr {[lindex [bterm_centre "scan_in\[$a\]"] $::sort_axis] < [lindex [bterm_centre "scan_in\[$b\]"] $::sort_axis] ? -1 : 1}
  }}} $chain_list]
  foreach chain $by_pin group [split_equal $members [llength $chain_list]] {
    set pin [bterm_centre "scan_in\[$chain\]"]
    set order [order_group $group [lindex $pin [expr {$scan_group_axis eq "x" ? 1 : 0}]]]
    # a synchronizer's first stage or a spare goes mid-chain, never last before the scan output
    while {[first_stage [lindex $order end]] || [spare [lindex $order end]]} {
      set moved [lindex $order end]
      set order [linsert [lrange $order 0 end-1] [expr {[llength $order] / 2}] $moved]
    }
    # The scan output's path from the chain's last flop is timed in the functional mode too, and a
    # gate adds its delay to that flop's clock, so the chain ends on the nearest free-running flop.
    set last [lindex $order end]
    if {[behind_gate $last]} {
      set nearest ""
      foreach inst $order {
        if {[behind_gate $inst] || [first_stage $inst] || [spare $inst]} continue
        if {$nearest eq "" || [distance $inst $last] < [distance $nearest $last]} {
          set nearest $inst
        }
      }
      if {$nearest ne ""} {
        set index [lsearch -exact $order $nearest]
        set order [concat [lreplace $order $index $index] [list $nearest]]
      }
    }
    dict set chains $chain [dict create domain $domain flops $order]
  }
}

# The falling-edge flops follow the free-running core_clk flop nearest to them, through a lock-up
# latch that is transparent while the clock is low. A rising flop straight into a falling one would
# hand it its new bit half a cycle later, which makes it a copy of its neighbour and no shift stage.
if {[llength $falling_flops]} {
  set x 0.0
  set y 0.0
  foreach inst $falling_flops {
    lassign [centre $inst] x0 y0
    set x [expr {$x + $x0 / [llength $falling_flops]}]
    set y [expr {$y + $y0 / [llength $falling_flops]}]
  }
  set anchor ""
  set best 0.0
  dict for {chain settings} $chains {
    if {[dict get $settings domain] ne "core"} continue
    foreach inst [lrange [dict get $settings flops] 0 end-1] {
      if {[clock_source [[$inst findITerm CLK] getNet]] ne "core_clk" || [behind_gate $inst] || [in_synchronizer $inst]} continue
      lassign [centre $inst] x0 y0
      set length [expr {abs($x0 - $x) + abs($y0 - $y)}]
      if {$anchor eq "" || $length < $best} {
        set anchor $inst
        set anchor_chain $chain
        set best $length
      }
    }
  }
  if {$anchor eq ""} {
    error "no free-running core_clk flop inside a core chain to lead the falling-edge flops"
  }

  # the run, nearest flop first
  set run {}
  set left $falling_flops
  set previous $anchor
  while {[llength $left]} {
    set next [lindex $left 0]
    foreach inst $left {
      if {[distance $inst $previous] < [distance $next $previous]} {
        set next $inst
      }
    }
    lappend run $next
    set index [lsearch -exact $left $next]
    set left [lreplace $left $index $index]
    set previous $next
  }
  set order [dict get $chains $anchor_chain flops]
  set index [lsearch -exact $order $anchor]
  dict set chains $anchor_chain flops [linsert $order [expr {$index + 1}] {*}$run]
  dict lappend flops core {*}$falling_flops
}

# the lock-up latch of a chain, beside the falling flop that it feeds and on that flop's clock net
proc lockup_latch {chain from_net falling_flop} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$falling_flop getMaster] getName] -> vt
  set inst [odb::dbInst_create $::db_block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_$chain"]
  [$inst findITerm D] connect $from_net
  [$inst findITerm CLK] connect [[$falling_flop findITerm CLK] getNet]
  set net [odb::dbNet_create $::db_block "scan_lockup_${chain}_out"]
  [$inst findITerm Q] connect $net
  set box [$falling_flop getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $net
}

# stitch: scan_in, a buffer, then each flop's QN to the next one's SI, a buffer, scan_out;
# a lock-up latch between a rising flop and a falling one
set wire_length 0.0
dict for {chain settings} $chains {
  set order [dict get $settings flops]
  if {[falling [lindex $order 0]] || [falling [lindex $order end]]} {
    error "chain $chain starts or ends on a falling-edge flop"
  }
  set in_net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
  set net [odb::dbNet_create $db_block "scan_in_buffered_$chain"]
  buffer_between "scan_in_buffer_$chain" $in_net $net [centre [lindex $order 0]]
  set previous ""
  foreach inst $order {
    if {$previous ne "" && ![falling $previous] && [falling $inst]} {
      set net [lockup_latch $chain $net $inst]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set wire_length [expr {$wire_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  buffer_between "scan_out_buffer_$chain" $net [free_output "scan_out\[$chain\]"] [centre $previous]
}

# trace each chain from its scan input through the netlist: one flop after another on one domain,
# never ending on a synchronizer's first stage, and every scan flop on exactly one chain.
# The trace lists the lock-up latch where it stands.
proc lockup {inst} {
  string match "DLL*" [[$inst getMaster] getName]
}

proc trace_chain {chain} {
  set net [[$::db_block findBTerm "scan_in\[$chain\]"] getNet]
  set found {}
  set seen_buffer 0
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {([string match "SDF*" $master] && $pin eq "SI") || ([lockup $inst] && $pin eq "D")
          || ([string match "BUF*" $master] && [string match "scan_*_buffer_$chain" [$inst getName]])} {
        if {$next ne "NULL"} {
          error "chain $chain forks at [$net getName]"
        }
        set next $inst
      }
    }
    if {$next eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return $found
        }
      }
      error "chain $chain stops at [$net getName] after [llength $found] flops"
    }
    if {[string match "BUF*" [[$next getMaster] getName]]} {
      set net [[$next findITerm Y] getNet]
      continue
    }
    lappend found $next
    if {[lockup $next]} {
      set net [[$next findITerm Q] getNet]
    } else {
      set net [[$next findITerm QN] getNet]
    }
  }
}

# a lock-up latch stands between a rising flop and the falling one on its own clock net, and a
# falling flop follows a latch or another falling flop
set chained 0
set latches {}
dict for {chain settings} $chains {
  set elements [trace_chain $chain]
  set traced {}
  foreach inst $elements {
    if {![lockup $inst]} {
      lappend traced $inst
    }
  }
  foreach previous [concat [list ""] [lrange $elements 0 end-1]] inst $elements next [concat [lrange $elements 1 end] [list ""]] {
    if {[lockup $inst]} {
      if {$previous eq "" || $next eq "" || [lockup $previous] || [falling $previous] || ![falling $next]} {
        error "chain $chain has its lock-up latch [$inst getName] elsewhere than between a rising and a falling flop"
      }
      if {[[$inst findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
        error "lock-up latch [$inst getName] is not on the clock net of [$next getName]"
      }
      dict set latches $chain [$inst getName]
    } elseif {[falling $inst] && ($previous eq "" || !([lockup $previous] || [falling $previous]))} {
      error "chain $chain takes the falling-edge flop [$inst getName] straight after a rising one"
    }
  }
  if {[falling [lindex $traced 0]] || [falling [lindex $traced end]]} {
    error "chain $chain starts or ends on a falling-edge flop"
  }
  dict set chains $chain elements $elements
  if {$traced ne [dict get $settings flops]} {
    error "chain $chain traces [llength $traced] flops, planned [llength [dict get $settings flops]]"
  }
  set domain_flops [dict get $flops [dict get $settings domain]]
  foreach inst $traced {
    if {[lsearch -exact $domain_flops $inst] < 0} {
      error "chain $chain ([dict get $settings domain] clocks) holds [$inst getName] of another domain"
    }
  }
  if {[first_stage [lindex $traced end]]} {
    error "chain $chain ends on the synchronizer stage [[lindex $traced end] getName]"
  }
  if {[spare [lindex $traced end]]} {
    error "chain $chain ends on the spare [[lindex $traced end] getName]"
  }
  incr chained [llength $traced]
}
set scan_flops [expr {[llength [dict get $flops bank]] + [llength [dict get $flops core]]}]
if {$chained != $scan_flops} {
  error "$chained flops on chains, $scan_flops scan flops"
}
puts "chains traced: [dict size $chains], $chained flops, [llength $falling_flops] of them on the falling edge; lock-up latches: [dict size $latches]"

# chain lists for the shift simulation. A flop's polarity is that of the value it holds against the
# bit shifted in, since every scan flop inverts and the lock-up latch does not. At the top, each
# partition's chains stand first, in place under their instance.
set lines {}
lappend lines "# generated by flow/stitch.tcl: chain, domain, flops, inverting; then position, flop, polarity, edge;"
lappend lines "# a lock-up latch as 'latch' and its name, before the flop that it feeds"
set bank_chains {}
if {$block eq "cpnc"} {
  set handle [open $::env(FLOW_BANK_CHAINS)]
  set chain ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    if {[regexp {^\s*(\d+) (\S+) (true|inverted) (rising|falling)$} $line -> position name polarity edge]} {
      dict lappend bank_chains $chain [list $name $polarity $edge]
    } elseif {[regexp {^\s*latch (\S+)$} $line -> name]} {
      dict lappend bank_chains $chain [list $name latch]
    } elseif {![regexp {^(#.*|\s*)$} $line]} {
      error "$::env(FLOW_BANK_CHAINS): unknown line: $line"
    }
  }
  close $handle
  foreach bank {0 1 2 3} {
    foreach part {0 1 2 3} {
      set entries [dict get $bank_chains $part]
      set domain [expr {$part == 0 ? "bank$bank" : "core"}]
      set count 0
      foreach entry $entries {
        if {[lindex $entry 1] ne "latch"} {
          incr count
        }
      }
      lappend lines "chain [expr {4 * $bank + $part}] domain $domain flops $count inverting [expr {$count % 2}]"
      set position 0
      foreach entry $entries {
        if {[lindex $entry 1] eq "latch"} {
          lappend lines "  latch u_bank$bank.[lindex $entry 0]"
        } else {
          lappend lines "  [incr position] u_bank$bank.[join $entry { }]"
        }
      }
    }
  }
}
foreach chain [lsort -integer [dict keys $chains]] {
  set settings [dict get $chains $chain]
  set count [llength [dict get $settings flops]]
  lappend lines "chain $chain domain [dict get $settings domain] flops $count inverting [expr {$count % 2}]"
  set position 0
  foreach inst [dict get $settings elements] {
    set name [string map {\\ {}} [$inst getName]]
    if {[lockup $inst]} {
      lappend lines "  latch $name"
      continue
    }
    set polarity [expr {$position % 2 ? "inverted" : "true"}]
    set edge [expr {[falling $inst] ? "falling" : "rising"}]
    lappend lines "  [incr position] $name $polarity $edge"
  }
}
set handle [open $build_dir/scan_chains.txt w]
puts $handle [join $lines "\n"]
close $handle

dict for {chain settings} $chains {
  set order [dict get $settings flops]
  puts [format "chain %2d: %s clocks, %d flops, ends on %s" $chain [dict get $settings domain] [llength $order] [[lindex $order end] getName]]
}
dict for {chain settings} $chains {
  set previous ""
  foreach inst [dict get $settings elements] {
    if {[lockup $inst]} {
      puts "chain $chain: lock-up latch [$inst getName] after [$previous getName]"
    }
    set previous $inst
  }
}
puts [format "chain wire between flops: %.0f um" $wire_length]

global_connect

write_db $build_dir/3_stitch.odb
write_def $build_dir/3_stitch.def
write_verilog $build_dir/3_stitch.v
