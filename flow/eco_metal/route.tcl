# A scratch session from the patched DEF: every net that the patch left alone becomes special wiring,
# which the router keeps as it is, so that only the changed nets are routed.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/patched.def
set db_block [ord::get_db_block]

set handle [open $::env(ECO_OUT)/changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

set held 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$db_block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set rects {}
  set vias {}
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lappend vias [list [$shape getTechVia] [$shape getViaXY]]
    } else {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
  }
  foreach via $vias {
    lassign $via tech_via point
    if {$tech_via eq "NULL"} {
      error "a via of [$net getName] is no technology via"
    }
    odb::dbSBox_create $swire $tech_via {*}$point NONE
  }
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held"
puts "nets to route: [llength $changed]"

set_routing_layers -signal $::env(ECO_LAYERS)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1

set handle [open $::env(ECO_OUT)/route_markers.txt w]
puts $handle [llength [[ord::get_db_block] getMarkerCategories]]
close $handle
write_def $::env(ECO_OUT)/routed_scratch.def
