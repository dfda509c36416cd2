# parasitics of a placed level estimated from its placement, written as SPEF
# environment: CHECK_DEF, CHECK_LEFS (technology LEF first), CHECK_LIBS, CHECK_SPEF

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# the platform's layer and wire resistance and capacitance, as the flow uses them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "parasitics estimated from the placement of $::env(CHECK_DEF)"
