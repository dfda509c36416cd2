source flow/floorplan.tcl

# Every signal pin again where the replaced top's DEF has it, with its layer and shape, so that the
# partitions and the chip see the same pins. A pin that the DEF lacks stops the stage.
set handle [open $::env(FLOW_KEEP_PINS)]
set text [read $handle]
close $handle
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
  error "$::env(FLOW_KEEP_PINS): no PINS section"
}
set pins_text [string range $text $start $end]
regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text match def_units

set kept [dict create]
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $pins_text] {
  dict set kept $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {![dict exists $kept $name]} {
    error "$::env(FLOW_KEEP_PINS): no pin $name"
  }
  lassign [dict get $kept $name] layer x0 y0 x1 y1
  set scale [expr {double($dbu) / $def_units}]
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]

  # place_pin rounds a shape to even sizes, so the box is then drawn as the DEF has it
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0 / $def_units}] \
    [expr {($y0 + $y1) / 2.0 / $def_units}]] -pin_size [list [expr {double($x1 - $x0) / $def_units}] \
    [expr {double($y1 - $y0) / $def_units}]]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin $name has [llength $bpins] shapes"
  }
  set bpin [lindex $bpins 0]
  foreach old_box [$bpin getBoxes] {
    odb::dbBox_destroy $old_box
  }
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
  incr placed
}
puts "pins placed as in $::env(FLOW_KEEP_PINS): $placed"

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
