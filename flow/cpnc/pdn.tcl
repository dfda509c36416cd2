add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform's files; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# strip: rails and M5 straps as in the partitions; over the die: M6 and M7 straps and an M8 and M9 mesh.
# M9 carries a VDD and a VSS strap every 25 um, so each rail has a strap under every bump at 50 um.
# M8 runs each rail every 6.25 um and M9 at the layers' widest, so that both rails cross every SRAM
# and its current soon reaches a bumped M9 strap; at 12.5 um and 1.6 um the SRAMs dropped up to 6.3%.
# No M6 strap lies along the partitions' north edge, where the top's vias land on their 84 nm pins,
# and no M7 strap on an SRAM's edge, where its via arrays met those of the SRAM grid too closely.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.312 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 1.788
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 6.25 -offset 0.66
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 25.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cut pitches that keep the via arrays to the deck's spacing above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: the M6 straps land on their M5 supply pins
define_pdn_grid -name partitions -macro -cells cpnc_bank -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: M5 straps laid on their M4 supply pins, which run north to south once the SRAM is turned,
# and M6 straps across them to the top's M7. After the turn a VDD pin stands 0.096 um and a VSS pin
# 0.48 um from the SRAM's west edge, both every 0.768 um.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 3.072 -spacing 0.264 -offset 0.084 -starts_with POWER
add_pdn_stripe -grid srams -layer M6 -width 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

# the grid's M5 straps held back from the SRAMs' pin edges, where the access arrangements ask it
source flow/sram_access.tcl
if {"strap_pullback" in $sram_access_arrangements} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      sram_hold_straps_back $inst
    }
  }
}
