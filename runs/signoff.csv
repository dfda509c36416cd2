name,figure,value
cpnc,bench_latency_cycles,23
cpnc,bench_samples_per_cycle,32
cpnc,cell_area_um2,2984.7
cpnc,core_area_um2,35985
cpnc,die_area_um2,36552
cpnc,excepted_endpoints,24
cpnc,exceptions,6
cpnc,hold_slack_ns,0.009261
cpnc,max_delays_ns,0.75
cpnc,period_ns,0.8889
cpnc,power_mw,84.8308
cpnc,setup_slack_ns,0.019531
cpnc,synth_cells,14252
cpnc,timed_endpoints,17242
cpnc,wire_length_um,198599
cpnc_bank,bench_latency_cycles,23
cpnc_bank,bench_samples_per_cycle,32
cpnc_bank,cell_area_um2,3653.09
cpnc_bank,core_area_um2,6325.39
cpnc_bank,die_area_um2,6549.8
cpnc_bank,excepted_endpoints,308
cpnc_bank,exceptions,10
cpnc_bank,hold_slack_ns,0.011409
cpnc_bank,max_delays_ns,1.05
cpnc_bank,period_ns,0.8889
cpnc_bank,power_mw,9.56697
cpnc_bank,setup_slack_ns,0.00584
cpnc_bank,synth_cells,22193
cpnc_bank,timed_endpoints,11940
cpnc_bank,wire_length_um,93098.3
cpnc_bank_eco3,bench_latency_cycles,23
cpnc_bank_eco3,bench_samples_per_cycle,32
cpnc_bank_eco3,cell_area_um2,3653.09
cpnc_bank_eco3,core_area_um2,6325.39
cpnc_bank_eco3,die_area_um2,6549.8
cpnc_bank_eco3,excepted_endpoints,312
cpnc_bank_eco3,exceptions,12
cpnc_bank_eco3,hold_slack_ns,0.011409
cpnc_bank_eco3,max_delays_ns,1.05
cpnc_bank_eco3,period_ns,0.8889
cpnc_bank_eco3,power_mw,9.59195
cpnc_bank_eco3,setup_slack_ns,0.005847
cpnc_bank_eco3,synth_cells,22187
cpnc_bank_eco3,timed_endpoints,11944
cpnc_bank_eco3,wire_length_um,93166.8
cpnc_bank_eco4,bench_latency_cycles,23
cpnc_bank_eco4,bench_samples_per_cycle,32
cpnc_bank_eco4,cell_area_um2,3653.09
cpnc_bank_eco4,core_area_um2,6325.39
cpnc_bank_eco4,die_area_um2,6549.8
cpnc_bank_eco4,excepted_endpoints,312
cpnc_bank_eco4,exceptions,12
cpnc_bank_eco4,hold_slack_ns,0.011409
cpnc_bank_eco4,max_delays_ns,1.05
cpnc_bank_eco4,period_ns,0.8889
cpnc_bank_eco4,power_mw,9.59195
cpnc_bank_eco4,setup_slack_ns,0.005847
cpnc_bank_eco4,synth_cells,22187
cpnc_bank_eco4,timed_endpoints,11944
cpnc_bank_eco4,wire_length_um,93166.8
cpnc_eco,bench_latency_cycles,23
cpnc_eco,bench_samples_per_cycle,32
cpnc_eco,cell_area_um2,2983.78
cpnc_eco,core_area_um2,35984.8
cpnc_eco,die_area_um2,36551.8
cpnc_eco,excepted_endpoints,24
cpnc_eco,exceptions,6
cpnc_eco,hold_slack_ns,0.009271
cpnc_eco,max_delays_ns,0.75
cpnc_eco,period_ns,0.8889
cpnc_eco,power_mw,84.8365
cpnc_eco,setup_slack_ns,0.015377
cpnc_eco,synth_cells,14281
cpnc_eco,timed_endpoints,17252
cpnc_eco,wire_length_um,200008
cpnc_eco2,bench_latency_cycles,23
cpnc_eco2,bench_samples_per_cycle,32
cpnc_eco2,cell_area_um2,2983.78
cpnc_eco2,core_area_um2,35984.8
cpnc_eco2,die_area_um2,36551.8
cpnc_eco2,excepted_endpoints,24
cpnc_eco2,exceptions,6
cpnc_eco2,hold_slack_ns,0.009286
cpnc_eco2,max_delays_ns,0.75
cpnc_eco2,period_ns,0.8889
cpnc_eco2,power_mw,85.015
cpnc_eco2,setup_slack_ns,0.015058
cpnc_eco2,synth_cells,14278
cpnc_eco2,timed_endpoints,17252
cpnc_eco2,wire_length_um,200322
cpnc_eco3,bench_latency_cycles,23
cpnc_eco3,bench_samples_per_cycle,32
cpnc_eco3,cell_area_um2,2983.78
cpnc_eco3,core_area_um2,35984.8
cpnc_eco3,die_area_um2,36551.8
cpnc_eco3,excepted_endpoints,24
cpnc_eco3,exceptions,6
cpnc_eco3,hold_slack_ns,0.009286
cpnc_eco3,max_delays_ns,0.75
cpnc_eco3,period_ns,0.8889
cpnc_eco3,power_mw,85.1149
cpnc_eco3,setup_slack_ns,0.015058
cpnc_eco3,synth_cells,14278
cpnc_eco3,timed_endpoints,17252
cpnc_eco3,wire_length_um,200322
cpnc_eco4,bench_latency_cycles,23
cpnc_eco4,bench_samples_per_cycle,32
cpnc_eco4,cell_area_um2,3013.54
cpnc_eco4,core_area_um2,35984.8
cpnc_eco4,die_area_um2,36551.8
cpnc_eco4,excepted_endpoints,24
cpnc_eco4,exceptions,6
cpnc_eco4,hold_slack_ns,0.010923
cpnc_eco4,max_delays_ns,0.75
cpnc_eco4,period_ns,0.8889
cpnc_eco4,power_mw,85.1515
cpnc_eco4,setup_slack_ns,0.017093
cpnc_eco4,synth_cells,14380
cpnc_eco4,timed_endpoints,17264
cpnc_eco4,wire_length_um,192531
