current_design cpnc_bank
create_clock -name bank_clk -period 888.9000 [get_ports {bank_clk}]
set_clock_uncertainty -setup 27.0000 bank_clk
set_clock_uncertainty -hold 8.0000 bank_clk
set_propagated_clock [get_clocks {bank_clk}]
create_clock -name core_gclk -period 888.9000 [get_ports {core_gclk}]
set_clock_uncertainty -setup 27.0000 core_gclk
set_clock_uncertainty -hold 8.0000 core_gclk
set_propagated_clock [get_clocks {core_gclk}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {bank_rst_n}] 450.0000
set_max_delay -ignore_clock_latency\
    -from [get_pins {u_capture.activity$_DFF_P_/CLK}]\
    -to [get_pins {u_capture.u_activity_sync.stage1$_DFF_P_/D}] 600.0000
set_false_path -hold\
    -from [get_ports {bank_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {bank_clk}] -min -add_delay [get_ports {adc_data[0]}]
set_input_delay 310.0000 -clock [get_clocks {bank_clk}] -max -add_delay [get_ports {adc_data[0]}]
set_input_delay 600.0000 -clock [get_clocks {core_gclk}] -max -add_delay -reference_pin [get_pins {u_corrector.corrections[16]$_DFF_P_/CLK}] [get_ports {cor_data[0]}]
set_output_delay 600.0000 -clock [get_clocks {core_gclk}] -max -add_delay -reference_pin [get_pins {u_corrector.corrections[16]$_DFF_P_/CLK}] [get_ports {out_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[0]}]
set_load -pin_load 10.0000 [get_ports {out_valid}]
