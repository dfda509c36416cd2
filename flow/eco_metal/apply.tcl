read_db $::env(ECO_BASE_DB)
set db_block [ord::get_db_block]
set changed_nets {}

proc find_inst {name} {
  set inst [$::db_block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc find_or_create_net {name} {
  set net [$::db_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::db_block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# a tie net of a cluster is dont_touch, which refuses a disconnection: it is cleared for the edit
# and set again once the edits are made
set untouched_nets {}
proc open_net {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::untouched_nets $net
  }
}

proc note_net {net} {
  if {$net ne "NULL" && [lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

# a spare taken: its dont_touch cleared and its inputs freed of the tie net
proc eco_free {name} {
  set inst [find_inst $name]
  if {![string match "spare_*" $name] && ![info exists ::env(ECO_TEST)]} {
    error "$name is no spare cell"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      note_net [$iterm getNet]
      open_net [$iterm getNet]
      $iterm disconnect
    }
  }
}

# a spare flop taken: clocked and scanned already, so only its data pin changes
proc eco_take {name} {
  if {![string match "spare_*" $name] && ![info exists ::env(ECO_TEST)]} {
    error "$name is no spare cell"
  }
  [find_inst $name] setDoNotTouch 0
}

proc eco_connect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    note_net [$iterm getNet]
    open_net [$iterm getNet]
    $iterm disconnect
  }
  set net [find_or_create_net $net_name]
  $iterm connect $net
  note_net $net
}

# every load of a net but the patch's own cells goes to the patched net
proc eco_move_loads {old_name new_name} {
  set old [$::db_block findNet $old_name]
  if {$old eq "NULL"} {
    error "no net $old_name"
  }
  set new [find_or_create_net $new_name]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $::eco_cells [$inst getName]] >= 0} continue
    $iterm disconnect
    $iterm connect $new
  }
  note_net $old
  note_net $new
}

source $::env(ECO_EDITS)
foreach net $untouched_nets {
  $net setDoNotTouch 1
}

# the changed nets lose their wires, and only they are routed again
foreach name $changed_nets {
  set net [$db_block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    error "changed net $name has special wiring"
  }
}
set handle [open $::env(ECO_OUT)/changed_nets.txt w]
puts $handle [join [lsort $changed_nets] "\n"]
close $handle
puts "nets changed: [llength $changed_nets]"

write_db $::env(ECO_OUT)/patched.odb
write_def $::env(ECO_OUT)/patched.def
