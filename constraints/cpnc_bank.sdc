# times in ps, loads in fF

# Without SIGNOFF_MODE the layout flow times the functional clocks with scan_en
# left free, so that repair also fixes hold on the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "cpnc_bank.sdc: unknown mode $mode"
}

set period 888.9
if {$mode eq "shift"} {
  set period 10000.0
}

# clocks
create_clock -name bank_clk -period $period [get_ports bank_clk]
create_clock -name core_clk -period $period [get_ports core_clk]
# core_gclk is core_clk behind the top's root gate, timed as one domain with it
create_clock -name core_gclk -period $period [get_ports core_gclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# core_gclk against core_clk
# The top's root gate and tree bring core_gclk to this partition's pins within a window around
# core_clk. The source latency is the window's middle and the added uncertainty on the crossings
# alone is its half width. The window holds the early and late edges of both top trees measured
# so far, because the top's tree moves with every new partition and strip (runs/gclk_arrival.rst),
# and make check-clocks holds each built top to it. Sign-off times one corner a run and gets that
# corner's pair; the flow loads both corners and takes a pair that covers both.
set gclk_offset -13.9
set gclk_spread 25.1
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
  set gclk_offset -13.9
  set gclk_spread 25.1
} elseif {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set gclk_offset -10.9
  set gclk_spread 18.2
}
set_clock_latency -source $gclk_offset [get_clocks core_gclk]
foreach {from to} {core_clk core_gclk core_gclk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {27 + $gclk_spread}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $gclk_spread}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {$mode eq "func"} {
  # functional mode: scan_en is held low, which also leaves the root gates to their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: scan_en is held high, so every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bank_clk core_clk core_gclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {bank_rst_n adc_data* adc_valid core_rst_n smp_* cor_* ctl_* scan_en scan_in*}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set bank_clock [at_mean_arrival bank_clk]
set core_clock [at_mean_arrival core_clk]
set gated_clock [at_mean_arrival core_gclk]

# adc interface, from bank_clk at its pin
set adc_inputs [get_ports {adc_data* adc_valid}]
if {$mode eq "shift"} {
  set_input_delay {*}$bank_clock -max [expr {0.5 * $period}] $adc_inputs
  set_input_delay {*}$bank_clock -min 0 $adc_inputs
} else {
  set_input_delay -clock bank_clk -max 310 $adc_inputs
  set_input_delay -clock bank_clk -min 0 $adc_inputs
}

# core side, registered at the boundary on both sides
set port_delay 600
if {$mode eq "shift"} {
  set port_delay [expr {0.5 * $period}]
}

set core_inputs [get_ports core_rst_n]
set_input_delay {*}$core_clock -max $port_delay $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set gated_inputs [get_ports {smp_* cor_* ctl_*}]
set_input_delay {*}$gated_clock -max $port_delay $gated_inputs
set_input_delay {*}$gated_clock -min 0 $gated_inputs

set core_outputs [get_ports {raw_* act sts_*}]
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# out_* drive eq_data through the top's wiring, so the 600 ps hold the equalizer's 440 ps and the top's wire
set gated_outputs [get_ports {est_* out_*}]
set_output_delay {*}$gated_clock -max $port_delay $gated_outputs
set_output_delay {*}$gated_clock -min 0 $gated_outputs

# scan, chain 0 on bank_clk and chains 1 to 3 on the core clocks
set scan_delay 650
# Bank 3's scan outputs cross the die to the top's west edge, which takes about 160 ps at SS
# beside the top's 440 ps output budget, so the outputs leave the partition 70 ps earlier.
set scan_output_delay 720
if {$mode eq "shift"} {
  set scan_delay [expr {0.5 * $period}]
  set scan_output_delay $scan_delay
}

set_input_delay {*}$bank_clock -max $scan_delay [get_ports {scan_in[0]}]
set_input_delay {*}$bank_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$bank_clock -max $scan_output_delay [get_ports {scan_out[0]}]
set_output_delay {*}$bank_clock -min 0 [get_ports {scan_out[0]}]

set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# scan_en is held in both sign-off modes; the flow gets nearly a whole cycle for its buffer tree
set scan_enable_delay $scan_delay
if {$mode eq "flow"} {
  set scan_enable_delay 0
}
set_input_delay {*}$core_clock -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# bank reset
# bank_rst_n is asynchronous and reaches only the two reset synchronizers, whose
# release is resynchronized; it keeps 450 ps of the 600 ps limit and the top the rest
set_max_delay 450 -ignore_clock_latency -from [get_ports bank_rst_n]
# no removal check on an asynchronous reset
set_false_path -hold -from [get_ports bank_rst_n]

# elastic buffer, bank_clk to core_clk
# The Gray write pointer changes one bit per bank cycle and reaches core_clk only
# through its two-flop synchronizer, so the bus is bounded to keep the bit-to-bit
# spread well under a period.
# The same bound holds for the second synchronizer on the falling edge.
set_max_delay 600 -ignore_clock_latency -from [get_pins u_capture.write_gray*/CLK] -to [get_pins {u_capture.u_write_gray_sync.stage1*/D u_capture.u_write_gray_falling_sync.stage1*/D}]
# no hold check between unrelated clocks
set_false_path -hold -from [get_pins u_capture.write_gray*/CLK] -to [get_pins {u_capture.u_write_gray_sync.stage1*/D u_capture.u_write_gray_falling_sync.stage1*/D}]

# An entry is read only once the synchronized pointer shows it written, a whole
# core cycle or more after the write, so its data and valid bits, and the training
# flag decoded from them, need only a bound.
set_max_delay 600 -ignore_clock_latency -from [get_pins {u_capture.entry_data*/CLK u_capture.entry_valid*/CLK}] -to [get_pins {u_capture.read_data*/D u_capture.read_valid*/D u_capture.read_train*/D}]
# no hold check between unrelated clocks
set_false_path -hold -from [get_pins {u_capture.entry_data*/CLK u_capture.entry_valid*/CLK}] -to [get_pins {u_capture.read_data*/D u_capture.read_valid*/D u_capture.read_train*/D}]

# The activity flag is a level held for two bank cycles or more and reaches
# core_clk only through its two-flop synchronizer.
set_max_delay 600 -ignore_clock_latency -from [get_pins u_capture.activity*/CLK] -to [get_pins u_capture.u_activity_sync.stage1*/D]
# no hold check between unrelated clocks
set_false_path -hold -from [get_pins u_capture.activity*/CLK] -to [get_pins u_capture.u_activity_sync.stage1*/D]
