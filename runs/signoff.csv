name,figure,value
occ_bank,bench_grant_latency_cycles,8
occ_bank,bench_intake_per_kcycle,1000
occ_bank,cell_area_um2,4004.66
occ_bank,core_area_um2,9550.34
occ_bank,die_area_um2,9768.96
occ_bank,excepted_endpoints,0
occ_bank,exceptions,2
occ_bank,hold_slack_ns,0.005763
occ_bank,period_ns,1.2
occ_bank,power_mw,39.5693
occ_bank,setup_slack_ns,0.043997
occ_bank,synth_cells,24129
occ_bank,timed_endpoints,20212
occ_bank,wire_length_um,188702
occ_bank_900,bench_grant_latency_cycles,8
occ_bank_900,bench_intake_per_kcycle,1000
occ_bank_900,cell_area_um2,3976.35
occ_bank_900,core_area_um2,9550.34
occ_bank_900,die_area_um2,9768.96
occ_bank_900,excepted_endpoints,0
occ_bank_900,exceptions,2
occ_bank_900,hold_slack_ns,0.004221
occ_bank_900,period_ns,1.111
occ_bank_900,power_mw,42.5496
occ_bank_900,setup_slack_ns,0.067852
occ_bank_900,synth_cells,23489
occ_bank_900,timed_endpoints,20222
occ_bank_900,wire_length_um,186370
occ_bank_900_spare,bench_grant_latency_cycles,8
occ_bank_900_spare,bench_intake_per_kcycle,1000
occ_bank_900_spare,cell_area_um2,4053.76
occ_bank_900_spare,core_area_um2,9550.34
occ_bank_900_spare,die_area_um2,9768.96
occ_bank_900_spare,excepted_endpoints,0
occ_bank_900_spare,exceptions,2
occ_bank_900_spare,hold_slack_ns,0.003201
occ_bank_900_spare,period_ns,1.111
occ_bank_900_spare,power_mw,42.6903
occ_bank_900_spare,setup_slack_ns,0.066313
occ_bank_900_spare,synth_cells,23489
occ_bank_900_spare,timed_endpoints,20402
occ_bank_900_spare,wire_length_um,187649
occ_bank_timer,bench_grant_latency_cycles,8
occ_bank_timer,bench_intake_per_kcycle,1000
occ_bank_timer,cell_area_um2,4009.92
occ_bank_timer,core_area_um2,9550.34
occ_bank_timer,die_area_um2,9768.96
occ_bank_timer,excepted_endpoints,0
occ_bank_timer,exceptions,2
occ_bank_timer,hold_slack_ns,0.007065
occ_bank_timer,period_ns,1.2
occ_bank_timer,power_mw,39.58
occ_bank_timer,setup_slack_ns,0.040882
occ_bank_timer,synth_cells,23899
occ_bank_timer,timed_endpoints,20222
occ_bank_timer,wire_length_um,189983
occ_sched,bench_grant_latency_cycles,8
occ_sched,bench_intake_per_kcycle,1000
occ_sched,cell_area_um2,4847.4
occ_sched,core_area_um2,11852.9
occ_sched,die_area_um2,12130.9
occ_sched,excepted_endpoints,0
occ_sched,exceptions,2
occ_sched,hold_slack_ns,0.011013
occ_sched,period_ns,1.2
occ_sched,power_mw,42.8385
occ_sched,setup_slack_ns,0.020241
occ_sched,synth_cells,29742
occ_sched,timed_endpoints,16208
occ_sched,wire_length_um,332804
occ_sched_900,bench_grant_latency_cycles,8
occ_sched_900,bench_intake_per_kcycle,1000
occ_sched_900,cell_area_um2,4832.23
occ_sched_900,core_area_um2,11852.9
occ_sched_900,die_area_um2,12130.9
occ_sched_900,excepted_endpoints,0
occ_sched_900,exceptions,2
occ_sched_900,hold_slack_ns,0.012832
occ_sched_900,period_ns,1.111
occ_sched_900,power_mw,46.1627
occ_sched_900,setup_slack_ns,0.00605
occ_sched_900,synth_cells,29029
occ_sched_900,timed_endpoints,16208
occ_sched_900,wire_length_um,324979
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
occ_sched_900_spare,cell_area_um2,4937.18
occ_sched_900_spare,core_area_um2,11852.9
occ_sched_900_spare,die_area_um2,12130.9
occ_sched_900_spare,excepted_endpoints,0
occ_sched_900_spare,exceptions,2
occ_sched_900_spare,hold_slack_ns,0.010276
occ_sched_900_spare,period_ns,1.111
occ_sched_900_spare,power_mw,46.3513
occ_sched_900_spare,setup_slack_ns,0.00357
occ_sched_900_spare,synth_cells,29029
occ_sched_900_spare,timed_endpoints,16452
occ_sched_900_spare,wire_length_um,326147
occ_sched_timer,bench_grant_latency_cycles,8
occ_sched_timer,bench_intake_per_kcycle,1000
occ_sched_timer,synth_cells,29765
occ_top,bench_grant_latency_cycles,8
occ_top,bench_intake_per_kcycle,1000
occ_top,cell_area_um2,684.006
occ_top,core_area_um2,64879.4
occ_top,die_area_um2,64947.5
occ_top,excepted_endpoints,460
occ_top,exceptions,14
occ_top,hold_slack_ns,0.016193
occ_top,max_delays_ns,1.2
occ_top,period_ns,1.2
occ_top,power_mw,203.198
occ_top,setup_slack_ns,0.140667
occ_top,synth_cells,2617
occ_top,timed_endpoints,7522
occ_top,wire_length_um,135826
occ_top_900,bench_grant_latency_cycles,8
occ_top_900,bench_intake_per_kcycle,1000
occ_top_900,cell_area_um2,611.777
occ_top_900,core_area_um2,64879.4
occ_top_900,die_area_um2,64947.5
occ_top_900,excepted_endpoints,464
occ_top_900,exceptions,14
occ_top_900,hold_slack_ns,0.015977
occ_top_900,max_delays_ns,1.111
occ_top_900,period_ns,1.111
occ_top_900,power_mw,218.674
occ_top_900,setup_slack_ns,0.064405
occ_top_900,synth_cells,2525
occ_top_900,timed_endpoints,7528
occ_top_900,wire_length_um,143497
occ_top_900_spare,bench_grant_latency_cycles,8
occ_top_900_spare,bench_intake_per_kcycle,1000
occ_top_900_spare,synth_cells,2525
occ_top_eco,bench_grant_latency_cycles,8
occ_top_eco,bench_intake_per_kcycle,1000
occ_top_eco,cell_area_um2,684.589
occ_top_eco,core_area_um2,64879.4
occ_top_eco,die_area_um2,64947.5
occ_top_eco,excepted_endpoints,460
occ_top_eco,exceptions,14
occ_top_eco,hold_slack_ns,0.016193
occ_top_eco,max_delays_ns,1.2
occ_top_eco,period_ns,1.2
occ_top_eco,power_mw,203.253
occ_top_eco,setup_slack_ns,0.073101
occ_top_eco,synth_cells,2617
occ_top_eco,timed_endpoints,7522
occ_top_eco,wire_length_um,146665
occ_top_timer,bench_grant_latency_cycles,8
occ_top_timer,bench_intake_per_kcycle,1000
