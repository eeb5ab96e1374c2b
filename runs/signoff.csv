name,figure,value
occ_bank,bench_grant_latency_cycles,8
occ_bank,bench_intake_per_kcycle,1000
occ_bank,cell_area_um2,4003.89
occ_bank,core_area_um2,9550.34
occ_bank,die_area_um2,9768.96
occ_bank,excepted_endpoints,0
occ_bank,exceptions,2
occ_bank,hold_slack_ns,0.00411
occ_bank,period_ns,1.2
occ_bank,power_mw,39.5732
occ_bank,setup_slack_ns,0.050898
occ_bank,synth_cells,24129
occ_bank,timed_endpoints,20212
occ_bank,wire_length_um,188611
occ_bank_900,bench_grant_latency_cycles,8
occ_bank_900,bench_intake_per_kcycle,1000
occ_bank_900,cell_area_um2,4009.91
occ_bank_900,core_area_um2,9550.34
occ_bank_900,die_area_um2,9768.96
occ_bank_900,excepted_endpoints,0
occ_bank_900,exceptions,2
occ_bank_900,hold_slack_ns,0.009999
occ_bank_900,period_ns,1.111
occ_bank_900,power_mw,42.5775
occ_bank_900,setup_slack_ns,0.062746
occ_bank_900,synth_cells,23489
occ_bank_900,timed_endpoints,20222
occ_bank_900,wire_length_um,188067
occ_bank_900_spare,bench_grant_latency_cycles,8
occ_bank_900_spare,bench_intake_per_kcycle,1000
occ_bank_900_spare,cell_area_um2,4089.05
occ_bank_900_spare,core_area_um2,9550.34
occ_bank_900_spare,die_area_um2,9768.96
occ_bank_900_spare,excepted_endpoints,0
occ_bank_900_spare,exceptions,2
occ_bank_900_spare,hold_slack_ns,0.009432
occ_bank_900_spare,period_ns,1.111
occ_bank_900_spare,power_mw,42.7198
occ_bank_900_spare,setup_slack_ns,0.060226
occ_bank_900_spare,synth_cells,23489
occ_bank_900_spare,timed_endpoints,20406
occ_bank_900_spare,wire_length_um,189399
occ_bank_timer,bench_grant_latency_cycles,8
occ_bank_timer,bench_intake_per_kcycle,1000
occ_bank_timer,cell_area_um2,4009.15
occ_bank_timer,core_area_um2,9550.34
occ_bank_timer,die_area_um2,9768.96
occ_bank_timer,excepted_endpoints,0
occ_bank_timer,exceptions,2
occ_bank_timer,hold_slack_ns,0.004816
occ_bank_timer,period_ns,1.2
occ_bank_timer,power_mw,39.5834
occ_bank_timer,setup_slack_ns,0.047418
occ_bank_timer,synth_cells,23899
occ_bank_timer,timed_endpoints,20222
occ_bank_timer,wire_length_um,189844
occ_sched,bench_grant_latency_cycles,8
occ_sched,bench_intake_per_kcycle,1000
occ_sched,cell_area_um2,9627.66
occ_sched,core_area_um2,21193
occ_sched,die_area_um2,21537.8
occ_sched,excepted_endpoints,0
occ_sched,exceptions,2
occ_sched,hold_slack_ns,0.012532
occ_sched,period_ns,1.2
occ_sched,power_mw,46.6204
occ_sched,setup_slack_ns,0.044107
occ_sched,synth_cells,55877
occ_sched,timed_endpoints,39424
occ_sched,wire_length_um,577483
occ_sched_900,bench_grant_latency_cycles,8
occ_sched_900,bench_intake_per_kcycle,1000
occ_sched_900,cell_area_um2,9633.91
occ_sched_900,core_area_um2,21193
occ_sched_900,die_area_um2,21537.8
occ_sched_900,excepted_endpoints,0
occ_sched_900,exceptions,2
occ_sched_900,hold_slack_ns,0.01305
occ_sched_900,period_ns,1.111
occ_sched_900,power_mw,50.0388
occ_sched_900,setup_slack_ns,0.016832
occ_sched_900,synth_cells,54673
occ_sched_900,timed_endpoints,39424
occ_sched_900,wire_length_um,601764
occ_sched_900_metal,bench_grant_latency_cycles,8
occ_sched_900_metal,bench_intake_per_kcycle,1000
occ_sched_900_metal,cell_area_um2,4825.94
occ_sched_900_metal,core_area_um2,11852.9
occ_sched_900_metal,die_area_um2,12130.9
occ_sched_900_metal,excepted_endpoints,0
occ_sched_900_metal,exceptions,2
occ_sched_900_metal,hold_slack_ns,0.001376
occ_sched_900_metal,period_ns,1.111
occ_sched_900_metal,power_mw,46.1811
occ_sched_900_metal,setup_slack_ns,-0.496422
occ_sched_900_metal,synth_cells,44423
occ_sched_900_metal,timed_endpoints,16182
occ_sched_900_metal,wire_length_um,345692
occ_sched_900_spare,bench_grant_latency_cycles,8
occ_sched_900_spare,bench_intake_per_kcycle,1000
occ_sched_900_spare,cell_area_um2,9830.04
occ_sched_900_spare,core_area_um2,21193
occ_sched_900_spare,die_area_um2,21537.8
occ_sched_900_spare,excepted_endpoints,0
occ_sched_900_spare,exceptions,2
occ_sched_900_spare,hold_slack_ns,0.010166
occ_sched_900_spare,period_ns,1.111
occ_sched_900_spare,power_mw,50.4104
occ_sched_900_spare,setup_slack_ns,0.015319
occ_sched_900_spare,synth_cells,54673
occ_sched_900_spare,timed_endpoints,39880
occ_sched_900_spare,wire_length_um,604770
occ_sched_timer,bench_grant_latency_cycles,8
occ_sched_timer,bench_intake_per_kcycle,1000
occ_sched_timer,cell_area_um2,9628.56
occ_sched_timer,core_area_um2,21193
occ_sched_timer,die_area_um2,21537.8
occ_sched_timer,excepted_endpoints,0
occ_sched_timer,exceptions,2
occ_sched_timer,hold_slack_ns,0.011061
occ_sched_timer,period_ns,1.2
occ_sched_timer,power_mw,46.616
occ_sched_timer,setup_slack_ns,0.018566
occ_sched_timer,synth_cells,55959
occ_sched_timer,timed_endpoints,39424
occ_sched_timer,wire_length_um,577515
occ_top,bench_grant_latency_cycles,8
occ_top,bench_intake_per_kcycle,1000
occ_top,cell_area_um2,650.603
occ_top,core_area_um2,87336
occ_top,die_area_um2,87403.8
occ_top,excepted_endpoints,460
occ_top,exceptions,14
occ_top,hold_slack_ns,0.008785
occ_top,max_delays_ns,1.2
occ_top,period_ns,1.2
occ_top,power_mw,207.164
occ_top,setup_slack_ns,0.109408
occ_top,synth_cells,2631
occ_top,timed_endpoints,7516
occ_top,wire_length_um,152041
occ_top_900,bench_grant_latency_cycles,8
occ_top_900,bench_intake_per_kcycle,1000
occ_top_900,cell_area_um2,621.997
occ_top_900,core_area_um2,87336
occ_top_900,die_area_um2,87403.8
occ_top_900,excepted_endpoints,460
occ_top_900,exceptions,14
occ_top_900,hold_slack_ns,0.007427
occ_top_900,max_delays_ns,1.111
occ_top_900,period_ns,1.111
occ_top_900,power_mw,222.813
occ_top_900,setup_slack_ns,0.043847
occ_top_900,synth_cells,2528
occ_top_900,timed_endpoints,7528
occ_top_900,wire_length_um,165688
occ_top_900_spare,bench_grant_latency_cycles,8
occ_top_900_spare,bench_intake_per_kcycle,1000
occ_top_900_spare,cell_area_um2,726.944
occ_top_900_spare,core_area_um2,87336
occ_top_900_spare,die_area_um2,87403.8
occ_top_900_spare,excepted_endpoints,460
occ_top_900_spare,exceptions,14
occ_top_900_spare,hold_slack_ns,0.0052
occ_top_900_spare,max_delays_ns,1.111
occ_top_900_spare,period_ns,1.111
occ_top_900_spare,power_mw,224.102
occ_top_900_spare,setup_slack_ns,0.04479
occ_top_900_spare,synth_cells,2528
occ_top_900_spare,timed_endpoints,7772
occ_top_900_spare,wire_length_um,171199
occ_top_eco,bench_grant_latency_cycles,8
occ_top_eco,bench_intake_per_kcycle,1000
occ_top_eco,cell_area_um2,651.026
occ_top_eco,core_area_um2,87336
occ_top_eco,die_area_um2,87403.8
occ_top_eco,excepted_endpoints,460
occ_top_eco,exceptions,14
occ_top_eco,hold_slack_ns,0.008785
occ_top_eco,max_delays_ns,1.2
occ_top_eco,period_ns,1.2
occ_top_eco,power_mw,207.209
occ_top_eco,setup_slack_ns,0.094264
occ_top_eco,synth_cells,2631
occ_top_eco,timed_endpoints,7516
occ_top_eco,wire_length_um,165116
occ_top_timer,bench_grant_latency_cycles,8
occ_top_timer,bench_intake_per_kcycle,1000
occ_top_timer,cell_area_um2,651.026
occ_top_timer,core_area_um2,87336
occ_top_timer,die_area_um2,87403.8
occ_top_timer,excepted_endpoints,460
occ_top_timer,exceptions,14
occ_top_timer,hold_slack_ns,0.008785
occ_top_timer,max_delays_ns,1.2
occ_top_timer,period_ns,1.2
occ_top_timer,power_mw,207.246
occ_top_timer,setup_slack_ns,0.094249
occ_top_timer,synth_cells,2616
occ_top_timer,timed_endpoints,7524
occ_top_timer,wire_length_um,165164
