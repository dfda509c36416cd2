# times in ps, loads in fF

# Without SIGNOFF_MODE the layout flow times the functional clocks with scan_en
# left free, so that repair also fixes hold on the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "cpnc.sdc: unknown mode $mode"
}

set period 888.9
if {$mode eq "shift"} {
  set period 10000.0
}

# clocks
# the root gates pass core_clk on to the partitions' core_gclk and the top's data path
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name bank_clk0 -period $period [get_ports bank_clk0]
create_clock -name bank_clk1 -period $period [get_ports bank_clk1]
create_clock -name bank_clk2 -period $period [get_ports bank_clk2]
create_clock -name bank_clk3 -period $period [get_ports bank_clk3]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it is derated 10% each way at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan enable
if {$mode eq "func"} {
  # functional mode: scan_en is held low, which also leaves the root gates to their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: scan_en is held high, which opens the root gates and makes every flop take its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk bank_clk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n bank_rst_n* adc_* cfg_in_data* cfg_in_valid cfg_out_ready scan_en scan_in*}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival core_clk]

# adc interfaces, from each bank clock at its pin
foreach bank {0 1 2 3} {
  set adc_inputs [get_ports [list adc_data$bank* adc_valid$bank]]
  if {$mode eq "shift"} {
    set adc_clock [at_mean_arrival bank_clk$bank]
    set_input_delay {*}$adc_clock -max [expr {0.5 * $period}] $adc_inputs
    set_input_delay {*}$adc_clock -min 0 $adc_inputs
  } else {
    set_input_delay -clock bank_clk$bank -max 310 $adc_inputs
    set_input_delay -clock bank_clk$bank -min 0 $adc_inputs
  }
}

# equalizer output
set eq_delay 440
if {$mode eq "shift"} {
  set eq_delay [expr {0.5 * $period}]
}
set_output_delay {*}$core_clock -max $eq_delay [get_ports {eq_data* eq_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {eq_data* eq_valid}]

# configuration streams
set cfg_delay 490
if {$mode eq "shift"} {
  set cfg_delay [expr {0.5 * $period}]
}
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_out_data* cfg_out_valid cfg_in_ready}]
set_input_delay {*}$core_clock -max $cfg_delay $cfg_inputs
set_input_delay {*}$core_clock -min 0 $cfg_inputs
set_output_delay {*}$core_clock -max $cfg_delay $cfg_outputs
set_output_delay {*}$core_clock -min 0 $cfg_outputs

# scan, chain 4b on bank_clkb and the other chains on the core clocks
set scan_input_delay 490
set scan_output_delay 440
if {$mode eq "shift"} {
  set scan_input_delay [expr {0.5 * $period}]
  set scan_output_delay [expr {0.5 * $period}]
}

set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain < 16 && $chain % 4 == 0} {
    continue
  }
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $scan_input_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $scan_output_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]

# The top alone finds no register of a bank clock outside the partitions, so its mean arrival is the
# partition's pin, while the flat design's lies at the partition's registers, about 115 ps later
# at SS. The layout flow times the bank chains' scan inputs from there, so that its repair buffers
# their wires across the die for the timing that the flat design reads.
set bank_scan_input_delay $scan_input_delay
if {$mode eq "flow"} {
  set bank_scan_input_delay [expr {$scan_input_delay + 115}]
}

foreach bank {0 1 2 3} {
  set bank_clock [at_mean_arrival bank_clk$bank]
  set chain [expr {4 * $bank}]
  set_input_delay {*}$bank_clock -max $bank_scan_input_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$bank_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$bank_clock -max $scan_output_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$bank_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en is held in both sign-off modes; the flow gets nearly a whole cycle for its buffer tree
set scan_enable_delay $scan_input_delay
if {$mode eq "flow"} {
  set scan_enable_delay 0
}
set_input_delay {*}$core_clock -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# partition pins
# Until the partition has a timing view (synthesis, early checks) the top keeps
# to the partition's port budgets: it must reach a partition input within 600 ps
# of the clock, and has 600 ps from a partition output to its own register or, for out_*, to eq_data.
if {[llength [get_lib_cells -quiet */cpnc_bank]] == 0} {
  set bank_budget 600
  if {$mode eq "shift"} {
    set bank_budget [expr {0.5 * $period}]
  }
  set bank_inputs [get_pins {u_bank*/core_rst_n u_bank*/smp_* u_bank*/cor_* u_bank*/ctl_*}]
  set bank_outputs [get_pins {u_bank*/raw_* u_bank*/est_* u_bank*/act u_bank*/out_* u_bank*/sts_*}]
  set_output_delay {*}$core_clock -max [expr {$period - 27 - $bank_budget}] $bank_inputs
  set_output_delay {*}$core_clock -min 0 $bank_inputs
  set_input_delay {*}$core_clock -max [expr {$period - 27 - $bank_budget}] $bank_outputs
  set_input_delay {*}$core_clock -min 0 $bank_outputs
}

# core reset
# core_rst_n is asynchronous and reaches only the core reset synchronizer, whose
# release is resynchronized, so its paths need only a bound
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
# no removal check on an asynchronous reset
set_false_path -hold -from [get_ports core_rst_n]

# bank resets
# Each bank_rst_n is asynchronous and goes straight to its partition, which
# synchronizes it; the partition keeps 450 ps of the 600 ps limit and the top 150 ps.
foreach bank {0 1 2 3} {
  # the raw bank reset, bounded to the partition pin
  set_max_delay 150 -ignore_clock_latency -from [get_ports bank_rst_n$bank] -to [get_pins u_bank$bank/bank_rst_n]
  # no removal check on an asynchronous reset
  set_false_path -hold -from [get_ports bank_rst_n$bank]
}
