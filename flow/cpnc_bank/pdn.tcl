add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, and M5 straps every 2.7 um, VDD and VSS by turns, as the block's supply pins,
# joined to the rails by via stacks. M3 straps are left out: laid under M5 they gave a via stack along
# the whole strap whose M4 broke the deck's 480 nm width limit, and beside it they kept M5 off the rails.
# Straps every 5.4 um let the thin M2 rails drop 0.94% of VDD.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -pitch 5.4 -spacing [expr {2.7 - 0.312}] -offset [expr {1.35 + 0.045 + 2.7 - 0.156}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
