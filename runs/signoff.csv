name,figure,value
cpnc,bench_latency_cycles,24
cpnc,bench_samples_per_cycle,32
cpnc,cell_area_um2,3067.09
cpnc,core_area_um2,36637.8
cpnc,die_area_um2,37206.9
cpnc,excepted_endpoints,24
cpnc,exceptions,6
cpnc,hold_slack_ns,0.00907
cpnc,max_delays_ns,0.75
cpnc,period_ns,0.8889
cpnc,power_mw,85.4631
cpnc,setup_slack_ns,0.01846
cpnc,synth_cells,15105
cpnc,timed_endpoints,18234
cpnc,wire_length_um,193124
cpnc_bank,bench_latency_cycles,24
cpnc_bank,bench_samples_per_cycle,32
cpnc_bank,cell_area_um2,3663.65
cpnc_bank,core_area_um2,6325.39
cpnc_bank,die_area_um2,6549.8
cpnc_bank,excepted_endpoints,296
cpnc_bank,exceptions,10
cpnc_bank,hold_slack_ns,0.017109
cpnc_bank,max_delays_ns,1.05
cpnc_bank,period_ns,0.8889
cpnc_bank,power_mw,9.50596
cpnc_bank,setup_slack_ns,0.033235
cpnc_bank,synth_cells,22259
cpnc_bank,timed_endpoints,12128
cpnc_bank,wire_length_um,92746.7
