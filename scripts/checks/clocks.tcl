# Flat timing of the top with its four partitions: clock insertion and skew, the Gray
# pointer buses, core_gclk against core_clk at the partitions' pins and the worst setup
# and hold paths, in one mode at one corner.
# Prints "measure NAME VALUE" lines (times in ps) for scripts/checks/clocks.py.
# environment: CHECK_MODE (func or shift), CHECK_CORNER, CHECK_LIBS (the corner's cell
# and SRAM libraries), CHECK_BANK_LIB (the partition's view at that corner),
# CHECK_NETLISTS (partition first, then the top), CHECK_SPEFS (top, then partition),
# CHECK_TREES (built or missing), CHECK_REPORTS (folder for the path reports)

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set banks {0 1 2 3}
set reports $::env(CHECK_REPORTS)
file mkdir $reports

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design cpnc
foreach bank $banks {
  if {[get_property [get_cells u_bank$bank] is_hierarchical] != 1} {
    error "u_bank$bank is not linked to the partition's netlist"
  }
}

# The top's constraints keep to the partition's port budgets while no partition view is
# loaded. The view is read after linking, so that the partitions stay their netlists and
# the constraints take the branch in which the partition is timed as it is.
read_liberty $::env(CHECK_BANK_LIB)

lassign $::env(CHECK_SPEFS) top_spef bank_spef
read_spef $top_spef
foreach bank $banks {
  read_spef -path u_bank$bank $bank_spef
}

# port budgets count from the mean clock arrival once the trees are built
if {$::env(CHECK_TREES) eq "built"} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/cpnc.sdc

# The partition's own exceptions on its inner pins, applied to each instance: the Gray
# pointer, the elastic buffer's entries and the activity flag cross from bank_clk to
# core_clk inside the partition, which the top's constraints do not reach.
proc prefixed {instance patterns} {
  return [lmap pattern $patterns {string cat $instance / $pattern}]
}
set bank_constraints {constraints/cpnc_bank.sdc}
if {[info exists ::env(CHECK_BANK_SDCS)]} {
  set bank_constraints $::env(CHECK_BANK_SDCS)
}
set text ""
foreach file $bank_constraints {
  set handle [open $file]
  append text [read $handle] "\n"
  close $handle
}
set command ""
set applied 0
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index [string trimright $line] end] eq "\\"} continue
  if {[regexp {^\s*(set_max_delay|set_false_path)\s} $command] &&
      [string match "*get_pins*" $command] && ![string match "*get_ports*" $command]} {
    foreach bank $banks {
      set prefixed [regsub -all {\[get_pins \{([^\}]*)\}\]} $command "\[get_pins \[prefixed u_bank$bank {\\1}\]\]"]
      set prefixed [regsub -all {\[get_pins ([^\[\]\s\{\}]+)\]} $prefixed "\[get_pins \[prefixed u_bank$bank {\\1}\]\]"]
      eval $prefixed
      incr applied
    }
  }
  set command ""
}
puts "measure partition_exceptions $applied"

set_propagated_clock [all_clocks]

# worst setup and hold paths across the hierarchy
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_${mode}_$corner.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/hold_${mode}_$corner.rpt
puts "measure setup_slack [sta::worst_slack -max]"
puts "measure hold_slack [sta::worst_slack -min]"

if {$mode ne "func"} {
  puts "measure done 1"
  exit
}

# clock arrival at every flop's clock pin, latest edge, for insertion and skew
foreach clock {core_clk bank_clk0 bank_clk1 bank_clk2 bank_clk3} {
  set latest ""
  set earliest ""
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    incr count
  }
  if {$count == 0} {
    error "no flop is clocked by $clock"
  }
  puts "measure ${clock}_flops $count"
  puts "measure ${clock}_insertion $latest"
  puts "measure ${clock}_skew [expr {$latest - $earliest}]"
  puts "latest $clock $latest_pin $latest, earliest $earliest_pin $earliest"
}

# Gray pointer buses: delay from the launching flop's clock pin to the first synchronizer
# flop, and its spread over the bits with each bit's launch and capture clock arrival. Each
# bus feeds two synchronizers, on the rising and the falling edge of core_clk, and the spread
# is taken within each.
foreach bank $banks {
  set delays {}
  set spreads {}
  set launches [get_pins -quiet u_bank$bank/u_capture.write_gray*/CLK]
  if {[llength $launches] == 0} {
    error "no Gray pointer flops in u_bank$bank"
  }
  foreach {synchronizer edge} {u_write_gray_sync rise u_write_gray_falling_sync fall} {
    set skewed {}
    foreach launch $launches {
      set name [get_full_name $launch]
      if {![regexp {write_gray\\?\[(\d+)\\?\]} $name -> bit]} {
        error "cannot read the bit of $name"
      }
      set capture [get_pins -quiet "u_bank$bank/u_capture.$synchronizer.stage1\\\[$bit\\\]*/D"]
      set capture_clock [get_pins -quiet "u_bank$bank/u_capture.$synchronizer.stage1\\\[$bit\\\]*/CLK"]
      if {[llength $capture] != 1 || [llength $capture_clock] != 1} {
        error "no single first flop of $synchronizer for $name"
      }
      set launched [get_property $launch arrival_max_rise]
      set arrived [expr {max([get_property $capture arrival_max_rise], [get_property $capture arrival_max_fall])}]
      set captured [get_property $capture_clock arrival_max_$edge]
      lappend delays [expr {$arrived - $launched}]
      lappend skewed [expr {$arrived - $captured}]
      puts "gray u_bank$bank $synchronizer bit $bit: launch clock $launched, data $arrived, capture clock $captured"
    }
    lappend spreads [expr {[tcl::mathfunc::max {*}$skewed] - [tcl::mathfunc::min {*}$skewed]}]
  }
  puts "measure gray${bank}_bits [llength $launches]"
  puts "measure gray${bank}_delay [tcl::mathfunc::max {*}$delays]"
  puts "measure gray${bank}_spread [tcl::mathfunc::max {*}$spreads]"
}

# core_gclk against core_clk at each partition's pins
# The early edge is the earliest core_gclk arrival against the latest core_clk arrival, and the
# late edge the latest against the earliest, each with the credit of the clock path that both
# share (runs/gclk_arrival.rst). The timer gives no dependable arrival at a hierarchical pin, so
# each clock is read at the partition's first cells on it, which the partition's own timing also
# reaches through the port's wire.
proc clock_input {cell} {
  set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set pin
  }]
  if {[llength $inputs] != 1} {
    error "no single clock input on [get_full_name $cell]"
  }
  return [lindex $inputs 0]
}

# leaf pins from the clock's port to a pin
proc clock_path {pin} {
  set path {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set drivers [lmap driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_property $driver is_hierarchical]} continue
      set driver
    }]
    if {[llength $drivers] == 0} {
      if {[llength [get_ports -quiet -of_objects $net]] != 1} {
        error "[get_full_name $net] has neither a driving cell nor a port"
      }
      return $path
    }
    if {[llength $drivers] != 1} {
      error "[get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set pin [clock_input [get_cells -of_objects $driver]]
    set path [linsert $path 0 $pin $driver]
  }
}

proc first_cells {bank port} {
  set net [get_nets -quiet u_bank$bank/$port]
  set loads [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    set pin
  }]
  if {[llength $loads] == 0} {
    error "no cell on $port inside u_bank$bank"
  }
  return $loads
}

proc rise_arrival {pins kind} {
  set times [lmap pin $pins {get_property $pin arrival_${kind}_rise}]
  foreach time $times {
    if {![string is double -strict $time]} {
      error "no $kind arrival at [lmap pin $pins {get_full_name $pin}]"
    }
  }
  return [tcl::mathfunc::$kind {*}$times]
}

foreach bank $banks {
  set clock_loads [first_cells $bank core_clk]
  set gated_loads [first_cells $bank core_gclk]
  set clock_path [clock_path [get_pins u_bank$bank/core_clk]]
  set gated_path [clock_path [get_pins u_bank$bank/core_gclk]]
  set common ""
  foreach clock_pin $clock_path gated_pin $gated_path {
    if {$clock_pin eq "" || $gated_pin eq "" || [get_full_name $clock_pin] ne [get_full_name $gated_pin]} break
    set common $gated_pin
  }
  set credit 0.0
  set common_name "the port"
  if {$common ne ""} {
    set credit [expr {[rise_arrival $common max] - [rise_arrival $common min]}]
    set common_name [get_full_name $common]
  }
  set clock_early [rise_arrival $clock_loads min]
  set clock_late [rise_arrival $clock_loads max]
  set gated_early [rise_arrival $gated_loads min]
  set gated_late [rise_arrival $gated_loads max]
  puts "gclk u_bank$bank: core_clk at [lmap pin $clock_loads {get_full_name $pin}] $clock_early to $clock_late,\
    core_gclk at [lmap pin $gated_loads {get_full_name $pin}] $gated_early to $gated_late,\
    common path to $common_name with credit $credit"
  puts "measure gclk${bank}_early [expr {$gated_early - $clock_late + $credit}]"
  puts "measure gclk${bank}_late [expr {$gated_late - $clock_early - $credit}]"
}
puts "measure done 1"
