name,figure,value
yushan_est,bench_iteration_cycles,7783
yushan_est,cell_area_um2,9116.42
yushan_est,core_area_um2,63723.3
yushan_est,die_area_um2,65941.8
yushan_est,excepted_endpoints,8
yushan_est,exceptions,10
yushan_est,hold_slack_ns,0.001915
yushan_est,max_delays_ns,7.82351
yushan_est,period_ns,0.94117
yushan_est,power_mw,87.5653
yushan_est,setup_slack_ns,0.033247
yushan_est,synth_cells,52469
yushan_est,timed_endpoints,48566
yushan_est,wire_length_um,632889
yushan_est_1125,bench_iteration_cycles,7783
yushan_est_1125,cell_area_um2,9302.52
yushan_est_1125,core_area_um2,63723.3
yushan_est_1125,die_area_um2,65941.8
yushan_est_1125,excepted_endpoints,8
yushan_est_1125,exceptions,10
yushan_est_1125,hold_slack_ns,0.012315
yushan_est_1125,max_delays_ns,7.66664
yushan_est_1125,period_ns,0.88888
yushan_est_1125,power_mw,91.0171
yushan_est_1125,setup_slack_ns,0.050285
yushan_est_1125,synth_cells,53868
yushan_est_1125,timed_endpoints,48564
yushan_est_1125,wire_length_um,637983
yushan_est_1_2,bench_iteration_cycles,7783
yushan_est_1_2,cell_area_um2,9146.3
yushan_est_1_2,core_area_um2,63723.3
yushan_est_1_2,die_area_um2,65941.8
yushan_est_1_2,excepted_endpoints,8
yushan_est_1_2,exceptions,10
yushan_est_1_2,hold_slack_ns,0.012549
yushan_est_1_2,max_delays_ns,7.82351
yushan_est_1_2,period_ns,0.94117
yushan_est_1_2,power_mw,87.5692
yushan_est_1_2,setup_slack_ns,0.033245
yushan_est_1_2,synth_cells,52574
yushan_est_1_2,timed_endpoints,48566
yushan_est_1_2,wire_length_um,633530
yushan_est_1_3,bench_iteration_cycles,7783
yushan_est_1_3,cell_area_um2,9345.93
yushan_est_1_3,core_area_um2,63723.3
yushan_est_1_3,die_area_um2,65941.8
yushan_est_1_3,excepted_endpoints,8
yushan_est_1_3,exceptions,10
yushan_est_1_3,hold_slack_ns,0.012272
yushan_est_1_3,max_delays_ns,7.66664
yushan_est_1_3,period_ns,0.88888
yushan_est_1_3,power_mw,62.8741
yushan_est_1_3,setup_slack_ns,0.031198
yushan_est_1_3,synth_cells,53558
yushan_est_1_3,timed_endpoints,48630
yushan_est_1_3,wire_length_um,643834
yushan_est_1_4,bench_iteration_cycles,7783
yushan_est_1_4,cell_area_um2,9224.87
yushan_est_1_4,core_area_um2,63723.3
yushan_est_1_4,die_area_um2,65941.8
yushan_est_1_4,excepted_endpoints,8
yushan_est_1_4,exceptions,10
yushan_est_1_4,hold_slack_ns,0.012477
yushan_est_1_4,max_delays_ns,7.66664
yushan_est_1_4,period_ns,0.88888
yushan_est_1_4,power_mw,62.4509
yushan_est_1_4,setup_slack_ns,0.042713
yushan_est_1_4,synth_cells,54185
yushan_est_1_4,timed_endpoints,48628
yushan_est_1_4,wire_length_um,648942
yushan_est_1_5,bench_iteration_cycles,7783
yushan_est_1_5,cell_area_um2,9931.66
yushan_est_1_5,core_area_um2,63723.3
yushan_est_1_5,die_area_um2,65941.8
yushan_est_1_5,excepted_endpoints,8
yushan_est_1_5,exceptions,10
yushan_est_1_5,hold_slack_ns,0.012585
yushan_est_1_5,max_delays_ns,7.66664
yushan_est_1_5,period_ns,0.88888
yushan_est_1_5,power_mw,62.6835
yushan_est_1_5,setup_slack_ns,0.044912
yushan_est_1_5,synth_cells,57429
yushan_est_1_5,timed_endpoints,52354
yushan_est_1_5,wire_length_um,684380
yushan_est_1_6,bench_iteration_cycles,7783
yushan_est_1_6,cell_area_um2,10066.4
yushan_est_1_6,core_area_um2,63723.3
yushan_est_1_6,die_area_um2,65941.8
yushan_est_1_6,excepted_endpoints,8
yushan_est_1_6,exceptions,10
yushan_est_1_6,hold_slack_ns,0.0128
yushan_est_1_6,max_delays_ns,7.66664
yushan_est_1_6,period_ns,0.88888
yushan_est_1_6,power_mw,62.8573
yushan_est_1_6,setup_slack_ns,0.043744
yushan_est_1_6,synth_cells,58045
yushan_est_1_6,timed_endpoints,53668
yushan_est_1_6,wire_length_um,707020
yushan_est_eco,bench_iteration_cycles,7783
yushan_est_eco,cell_area_um2,9146.3
yushan_est_eco,core_area_um2,63723.3
yushan_est_eco,die_area_um2,65941.8
yushan_est_eco,excepted_endpoints,8
yushan_est_eco,exceptions,10
yushan_est_eco,hold_slack_ns,0.012549
yushan_est_eco,max_delays_ns,7.82351
yushan_est_eco,period_ns,0.94117
yushan_est_eco,power_mw,87.5691
yushan_est_eco,setup_slack_ns,0.033245
yushan_est_eco,synth_cells,52802
yushan_est_eco,timed_endpoints,48566
yushan_est_eco,wire_length_um,633384
