add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The top's grid, moved to the window: only the M8 offset changes, since the window's origin is no
# multiple of the M8 pitch (0.66 um in the top becomes 1.76 um).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.312 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 1.788
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 6.25 -offset [expr {fmod(0.66 - $window_y, 6.25) + 6.25}]
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 25.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 3.072 -spacing 0.264 -offset 0.084 -starts_with POWER
add_pdn_stripe -grid srams -layer M6 -width 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

# arrangements at the SRAM's pin row that the grid must see
if {"strap_pullback" in [expr {[info exists ::env(FLOW_SRAM_ACCESS)] ? $::env(FLOW_SRAM_ACCESS) : {}}]} {
  source flow/sram_access.tcl
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      sram_hold_straps_back $inst
    }
  }
}
