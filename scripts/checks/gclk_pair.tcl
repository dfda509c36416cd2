# The constraints run in an interpreter of their own, in which every SDC command and the
# file that they source do nothing, so that only their variables are left to read.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh gclk_pair.tcl CONSTRAINTS ROLE"
  exit 2
}
lassign $argv constraints role
if {$role ni {slow fast}} {
  puts stderr "gclk_pair: unknown role $role"
  exit 2
}

set handle [open $constraints]
set text [read $handle]
close $handle

set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) func
set reader [interp create]
$reader eval {
  rename source {}
  proc unknown {args} { return {} }
}
$reader eval $text
foreach name {gclk_offset gclk_spread} {
  if {![$reader eval [list info exists $name]]} {
    puts stderr "gclk_pair: $constraints sets no $name"
    exit 1
  }
  set value [$reader eval [list set $name]]
  if {![string is double -strict $value]} {
    puts stderr "gclk_pair: $name is not a number: $value"
    exit 1
  }
  puts "measure $name $value"
}
