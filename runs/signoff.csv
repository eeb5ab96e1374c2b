name,figure,value
occ_bank,bench_grant_latency_cycles,8
occ_bank,bench_intake_per_kcycle,1000
occ_bank,cell_area_um2,3983.29
occ_bank,core_area_um2,9550.34
occ_bank,die_area_um2,9768.96
occ_bank,excepted_endpoints,0
occ_bank,exceptions,2
occ_bank,hold_slack_ns,0.009667
occ_bank,period_ns,1.2
occ_bank,power_mw,39.5543
occ_bank,setup_slack_ns,0.050135
occ_bank,synth_cells,23847
occ_bank,timed_endpoints,20020
occ_bank,wire_length_um,191583
occ_bank_900,bench_grant_latency_cycles,8
occ_bank_900,bench_intake_per_kcycle,1000
occ_bank_900,cell_area_um2,3980.59
occ_bank_900,core_area_um2,9550.34
occ_bank_900,die_area_um2,9768.96
occ_bank_900,excepted_endpoints,0
occ_bank_900,exceptions,2
occ_bank_900,hold_slack_ns,0.008725
occ_bank_900,period_ns,1.111
occ_bank_900,power_mw,42.5508
occ_bank_900,setup_slack_ns,0.063053
occ_bank_900,synth_cells,23713
occ_bank_900,timed_endpoints,20030
occ_bank_900,wire_length_um,183310
occ_bank_900_spare,bench_grant_latency_cycles,8
occ_bank_900_spare,bench_intake_per_kcycle,1000
occ_bank_900_spare,cell_area_um2,4059.73
occ_bank_900_spare,core_area_um2,9550.34
occ_bank_900_spare,die_area_um2,9768.96
occ_bank_900_spare,excepted_endpoints,0
occ_bank_900_spare,exceptions,2
occ_bank_900_spare,hold_slack_ns,0.006747
occ_bank_900_spare,period_ns,1.111
occ_bank_900_spare,power_mw,42.6952
occ_bank_900_spare,setup_slack_ns,0.059269
occ_bank_900_spare,synth_cells,23713
occ_bank_900_spare,timed_endpoints,20214
occ_bank_900_spare,wire_length_um,184571
occ_bank_timer,bench_grant_latency_cycles,8
occ_bank_timer,bench_intake_per_kcycle,1000
occ_bank_timer,cell_area_um2,3989.25
occ_bank_timer,core_area_um2,9550.34
occ_bank_timer,die_area_um2,9768.96
occ_bank_timer,excepted_endpoints,0
occ_bank_timer,exceptions,2
occ_bank_timer,hold_slack_ns,0.010364
occ_bank_timer,period_ns,1.2
occ_bank_timer,power_mw,39.5571
occ_bank_timer,setup_slack_ns,0.034694
occ_bank_timer,synth_cells,24052
occ_bank_timer,timed_endpoints,20030
occ_bank_timer,wire_length_um,193497
occ_sched,bench_grant_latency_cycles,8
occ_sched,bench_intake_per_kcycle,1000
occ_sched,cell_area_um2,4681.35
occ_sched,core_area_um2,11852.9
occ_sched,die_area_um2,12130.9
occ_sched,excepted_endpoints,0
occ_sched,exceptions,2
occ_sched,hold_slack_ns,0.010433
occ_sched,period_ns,1.2
occ_sched,power_mw,42.6741
occ_sched,setup_slack_ns,0.019774
occ_sched,synth_cells,28654
occ_sched,timed_endpoints,15872
occ_sched,wire_length_um,318831
occ_sched_900,bench_grant_latency_cycles,8
occ_sched_900,bench_intake_per_kcycle,1000
occ_sched_900,cell_area_um2,4720.99
occ_sched_900,core_area_um2,11852.9
occ_sched_900,die_area_um2,12130.9
occ_sched_900,excepted_endpoints,0
occ_sched_900,exceptions,2
occ_sched_900,hold_slack_ns,0.007121
occ_sched_900,period_ns,1.111
occ_sched_900,power_mw,45.9377
occ_sched_900,setup_slack_ns,0.008931
occ_sched_900,synth_cells,28895
occ_sched_900,timed_endpoints,15872
occ_sched_900,wire_length_um,322022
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
occ_sched_900_spare,cell_area_um2,4825.94
occ_sched_900_spare,core_area_um2,11852.9
occ_sched_900_spare,die_area_um2,12130.9
occ_sched_900_spare,excepted_endpoints,0
occ_sched_900_spare,exceptions,2
occ_sched_900_spare,hold_slack_ns,0.005435
occ_sched_900_spare,period_ns,1.111
occ_sched_900_spare,power_mw,46.1196
occ_sched_900_spare,setup_slack_ns,0.009262
occ_sched_900_spare,synth_cells,28895
occ_sched_900_spare,timed_endpoints,16116
occ_sched_900_spare,wire_length_um,323184
occ_sched_timer,bench_grant_latency_cycles,8
occ_sched_timer,bench_intake_per_kcycle,1000
occ_sched_timer,cell_area_um2,4682.29
occ_sched_timer,core_area_um2,11852.9
occ_sched_timer,die_area_um2,12130.9
occ_sched_timer,excepted_endpoints,0
occ_sched_timer,exceptions,2
occ_sched_timer,hold_slack_ns,0.010237
occ_sched_timer,period_ns,1.2
occ_sched_timer,power_mw,42.6517
occ_sched_timer,setup_slack_ns,0.018602
occ_sched_timer,synth_cells,29140
occ_sched_timer,timed_endpoints,15872
occ_sched_timer,wire_length_um,319050
occ_top,bench_grant_latency_cycles,8
occ_top,bench_intake_per_kcycle,1000
occ_top,cell_area_um2,618.717
occ_top,core_area_um2,64879.4
occ_top,die_area_um2,64947.5
occ_top,excepted_endpoints,460
occ_top,exceptions,14
occ_top,hold_slack_ns,0.010518
occ_top,max_delays_ns,1.2
occ_top,period_ns,1.2
occ_top,power_mw,203.002
occ_top,setup_slack_ns,0.100852
occ_top,synth_cells,2633
occ_top,timed_endpoints,7524
occ_top,wire_length_um,132279
occ_top_900,bench_grant_latency_cycles,8
occ_top_900,bench_intake_per_kcycle,1000
occ_top_900,cell_area_um2,614.868
occ_top_900,core_area_um2,64879.4
occ_top_900,die_area_um2,64947.5
occ_top_900,excepted_endpoints,472
occ_top_900,exceptions,14
occ_top_900,hold_slack_ns,0.013092
occ_top_900,max_delays_ns,1.111
occ_top_900,period_ns,1.111
occ_top_900,power_mw,218.475
occ_top_900,setup_slack_ns,0.04727
occ_top_900,synth_cells,2509
occ_top_900,timed_endpoints,7532
occ_top_900,wire_length_um,143419
occ_top_900_spare,bench_grant_latency_cycles,8
occ_top_900_spare,bench_intake_per_kcycle,1000
occ_top_900_spare,cell_area_um2,697.449
occ_top_900_spare,core_area_um2,64879.4
occ_top_900_spare,die_area_um2,64947.5
occ_top_900_spare,excepted_endpoints,472
occ_top_900_spare,exceptions,14
occ_top_900_spare,hold_slack_ns,0.004542
occ_top_900_spare,max_delays_ns,1.111
occ_top_900_spare,period_ns,1.111
occ_top_900_spare,power_mw,219.472
occ_top_900_spare,setup_slack_ns,0.047608
occ_top_900_spare,synth_cells,2509
occ_top_900_spare,timed_endpoints,7724
occ_top_900_spare,wire_length_um,146400
occ_top_eco,bench_grant_latency_cycles,8
occ_top_eco,bench_intake_per_kcycle,1000
occ_top_eco,cell_area_um2,619.227
occ_top_eco,core_area_um2,64879.4
occ_top_eco,die_area_um2,64947.5
occ_top_eco,excepted_endpoints,460
occ_top_eco,exceptions,14
occ_top_eco,hold_slack_ns,0.010518
occ_top_eco,max_delays_ns,1.2
occ_top_eco,period_ns,1.2
occ_top_eco,power_mw,203.055
occ_top_eco,setup_slack_ns,0.096137
occ_top_eco,synth_cells,2633
occ_top_eco,timed_endpoints,7524
occ_top_eco,wire_length_um,143085
occ_top_timer,bench_grant_latency_cycles,8
occ_top_timer,bench_intake_per_kcycle,1000
occ_top_timer,cell_area_um2,619.227
occ_top_timer,core_area_um2,64879.4
occ_top_timer,die_area_um2,64947.5
occ_top_timer,excepted_endpoints,460
occ_top_timer,exceptions,14
occ_top_timer,hold_slack_ns,0.010518
occ_top_timer,max_delays_ns,1.2
occ_top_timer,period_ns,1.2
occ_top_timer,power_mw,203.038
occ_top_timer,setup_slack_ns,0.096137
occ_top_timer,synth_cells,2638
occ_top_timer,timed_endpoints,7532
occ_top_timer,wire_length_um,143133
