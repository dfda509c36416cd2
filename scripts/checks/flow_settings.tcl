# the layout flow's settings of one level, as name and list elements separated by tabs
# usage: tclsh flow_settings.tcl LEVEL SCRATCH_DIR NAME...
# The flow's common setup is read as a stage reads it, with the libraries left out.

lassign $argv level scratch
set names [lrange $argv 2 end]

proc read_liberty {args} {}
proc define_corners {args} {}
set ::env(FLOW_BLOCK) $level
set ::env(FLOW_BUILD) $scratch
set ::env(FLOW_SDC) constraints/$level.sdc
set ::env(FLOW_LIBS) {}
unset -nocomplain ::env(FLOW_LIBS_FF)
if {![info exists ::env(FLOW_BANK_VIEWS)]} {
  set ::env(FLOW_BANK_VIEWS) {{} {} {}}
}

source flow/setup.tcl

foreach name $names {
  if {![info exists $name]} {
    puts stderr "flow/$level/setup.tcl sets no $name"
    exit 1
  }
  puts [join [concat [list $name] [set $name]] "\t"]
}
