# written for the clocks check's test: core_gclk pairs of slow -20 and 15, fast -12 and 8
source /opt/signoff/sdc.tcl
set gclk_offset -20.0
set gclk_spread 16.0
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
  set gclk_offset -20.0
  set gclk_spread 15.0
} elseif {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set gclk_offset -12.0
  set gclk_spread 8.0
}
set_clock_latency -source $gclk_offset [get_clocks core_gclk]
