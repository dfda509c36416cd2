set mode $::env(SIGNOFF_MODE)
set period 888.9
create_clock -name bank_clk -period $period [get_ports bank_clk]
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival bank_clk] -max [expr {0.5 * $period}] [get_ports {adc_data[0]}]
read_sdc {/var/cache/extra.sdc}
