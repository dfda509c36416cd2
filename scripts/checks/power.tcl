# Power of the top with its four partitions on one simulated activity, at one corner.
# Writes report_power and the annotation of the activity to CHECK_REPORT.
# environment: CHECK_CORNER, CHECK_LIBS (the corner's cell and SRAM libraries), CHECK_BANK_LIB,
# CHECK_NETLISTS (partition first, then the top), CHECK_SPEFS (top, then partition),
# CHECK_TREES (built or missing), CHECK_VCD, CHECK_SCOPE (the top's instance in the trace), CHECK_REPORT

set banks {0 1 2 3}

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
# read after linking, so that the partitions stay their netlists (see clocks.tcl)
read_liberty $::env(CHECK_BANK_LIB)

lassign $::env(CHECK_SPEFS) top_spef bank_spef
read_spef $top_spef
foreach bank $banks {
  read_spef -path u_bank$bank $bank_spef
}

if {$::env(CHECK_TREES) eq "built"} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc constraints/cpnc.sdc
set_propagated_clock [all_clocks]

read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)

set report $::env(CHECK_REPORT)
report_activity_annotation > $report
report_power -digits 4 >> $report
puts "power: report in $report"
