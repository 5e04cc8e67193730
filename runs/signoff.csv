name,figure,value
stereo_occ,bench_cycles,54234
stereo_occ,bench_pairs_per_cycle,1
stereo_occ,bench_workload_end_ns,36487.7
stereo_occ,bench_workload_start_ns,53.96
stereo_occ,cell_area_um2,15425.9
stereo_occ,core_area_um2,72970.7
stereo_occ,die_area_um2,75464.3
stereo_occ,excepted_endpoints,602
stereo_occ,exceptions,30
stereo_occ,hold_slack_ns,0.006841
stereo_occ,max_delays_ns,6.0101
stereo_occ,period_ns,0.6734
stereo_occ,power_mw,225.61
stereo_occ,setup_slack_ns,0.029364
stereo_occ,synth_cells,80611
stereo_occ,timed_endpoints,98566
stereo_occ,wire_length_um,477422
stereo_occ-eco1,bench_cycles,54234
stereo_occ-eco1,bench_pairs_per_cycle,1
stereo_occ-eco1,bench_workload_end_ns,36487.7
stereo_occ-eco1,bench_workload_start_ns,53.96
stereo_occ-eco1,cell_area_um2,15429.3
stereo_occ-eco1,core_area_um2,72970.7
stereo_occ-eco1,die_area_um2,75464.3
stereo_occ-eco1,excepted_endpoints,606
stereo_occ-eco1,exceptions,30
stereo_occ-eco1,hold_slack_ns,0.006371
stereo_occ-eco1,max_delays_ns,6.0101
stereo_occ-eco1,period_ns,0.6734
stereo_occ-eco1,power_mw,225.612
stereo_occ-eco1,setup_slack_ns,0.027402
stereo_occ-eco1,synth_cells,80933
stereo_occ-eco1,timed_endpoints,98570
stereo_occ-eco1,wire_length_um,477767
stereo_occ-eco2,bench_cycles,54234
stereo_occ-eco2,bench_pairs_per_cycle,1
stereo_occ-eco2,bench_workload_end_ns,36487.7
stereo_occ-eco2,bench_workload_start_ns,53.96
stereo_occ-eco2,cell_area_um2,15604.6
stereo_occ-eco2,core_area_um2,72970.7
stereo_occ-eco2,die_area_um2,75464.3
stereo_occ-eco2,excepted_endpoints,606
stereo_occ-eco2,exceptions,30
stereo_occ-eco2,hold_slack_ns,0.006906
stereo_occ-eco2,max_delays_ns,6.0101
stereo_occ-eco2,period_ns,0.6734
stereo_occ-eco2,power_mw,225.619
stereo_occ-eco2,setup_slack_ns,0.02743
stereo_occ-eco2,synth_cells,80876
stereo_occ-eco2,timed_endpoints,98578
stereo_occ-eco2,wire_length_um,479246
stereo_occ-revb,bench_cycles,54234
stereo_occ-revb,bench_pairs_per_cycle,1
stereo_occ-revb,bench_workload_end_ns,36487.7
stereo_occ-revb,bench_workload_start_ns,53.96
stereo_occ-revb,cell_area_um2,15249.4
stereo_occ-revb,core_area_um2,66570.7
stereo_occ-revb,die_area_um2,68919.6
stereo_occ-revb,excepted_endpoints,602
stereo_occ-revb,exceptions,30
stereo_occ-revb,hold_slack_ns,0.005165
stereo_occ-revb,max_delays_ns,6.0101
stereo_occ-revb,period_ns,0.6734
stereo_occ-revb,power_mw,225.034
stereo_occ-revb,setup_slack_ns,0.003903
stereo_occ-revb,synth_cells,80611
stereo_occ-revb,timed_endpoints,98548
stereo_occ-revb,wire_length_um,455732
stereo_occ-revb-eco1,bench_cycles,54234
stereo_occ-revb-eco1,bench_pairs_per_cycle,1
stereo_occ-revb-eco1,bench_workload_end_ns,36487.7
stereo_occ-revb-eco1,bench_workload_start_ns,53.96
stereo_occ-revb-eco1,cell_area_um2,15252.4
stereo_occ-revb-eco1,core_area_um2,66570.7
stereo_occ-revb-eco1,die_area_um2,68919.6
stereo_occ-revb-eco1,excepted_endpoints,606
stereo_occ-revb-eco1,exceptions,30
stereo_occ-revb-eco1,hold_slack_ns,0.005165
stereo_occ-revb-eco1,max_delays_ns,6.0101
stereo_occ-revb-eco1,period_ns,0.6734
stereo_occ-revb-eco1,power_mw,225.037
stereo_occ-revb-eco1,setup_slack_ns,0.003903
stereo_occ-revb-eco1,synth_cells,80933
stereo_occ-revb-eco1,timed_endpoints,98552
stereo_occ-revb-eco1,wire_length_um,456002
stereo_occ-revb-eco2,bench_cycles,54234
stereo_occ-revb-eco2,bench_pairs_per_cycle,1
stereo_occ-revb-eco2,bench_workload_end_ns,36487.7
stereo_occ-revb-eco2,bench_workload_start_ns,53.96
stereo_occ-revb-eco2,cell_area_um2,15408
stereo_occ-revb-eco2,core_area_um2,66570.7
stereo_occ-revb-eco2,die_area_um2,68919.6
stereo_occ-revb-eco2,excepted_endpoints,606
stereo_occ-revb-eco2,exceptions,30
stereo_occ-revb-eco2,hold_slack_ns,0.005177
stereo_occ-revb-eco2,max_delays_ns,6.0101
stereo_occ-revb-eco2,period_ns,0.6734
stereo_occ-revb-eco2,power_mw,225.044
stereo_occ-revb-eco2,setup_slack_ns,0.00391
stereo_occ-revb-eco2,synth_cells,80876
stereo_occ-revb-eco2,timed_endpoints,98560
stereo_occ-revb-eco2,wire_length_um,457497
stereo_occ-revb-spares,bench_cycles,54234
stereo_occ-revb-spares,bench_pairs_per_cycle,1
stereo_occ-revb-spares,bench_workload_end_ns,36487.7
stereo_occ-revb-spares,bench_workload_start_ns,53.96
stereo_occ-revb-spares,cell_area_um2,15408
stereo_occ-revb-spares,core_area_um2,66570.7
stereo_occ-revb-spares,die_area_um2,68919.6
stereo_occ-revb-spares,excepted_endpoints,606
stereo_occ-revb-spares,exceptions,30
stereo_occ-revb-spares,hold_slack_ns,0.005177
stereo_occ-revb-spares,max_delays_ns,6.0101
stereo_occ-revb-spares,period_ns,0.6734
stereo_occ-revb-spares,power_mw,225.041
stereo_occ-revb-spares,setup_slack_ns,0.00391
stereo_occ-revb-spares,synth_cells,80933
stereo_occ-revb-spares,timed_endpoints,98552
stereo_occ-revb-spares,wire_length_um,457020
stereo_occ-spares,bench_cycles,54234
stereo_occ-spares,bench_pairs_per_cycle,1
stereo_occ-spares,bench_workload_end_ns,36487.7
stereo_occ-spares,bench_workload_start_ns,53.96
stereo_occ-spares,cell_area_um2,15604.6
stereo_occ-spares,core_area_um2,72970.7
stereo_occ-spares,die_area_um2,75464.3
stereo_occ-spares,excepted_endpoints,606
stereo_occ-spares,exceptions,30
stereo_occ-spares,hold_slack_ns,0.007873
stereo_occ-spares,max_delays_ns,6.0101
stereo_occ-spares,period_ns,0.6734
stereo_occ-spares,power_mw,225.616
stereo_occ-spares,setup_slack_ns,0.02743
stereo_occ-spares,synth_cells,80933
stereo_occ-spares,timed_endpoints,98570
stereo_occ-spares,wire_length_um,478806
stereo_occ_fast,bench_cycles,54234
stereo_occ_fast,bench_pairs_per_cycle,1
stereo_occ_fast,bench_workload_end_ns,36487.7
stereo_occ_fast,bench_workload_start_ns,53.96
stereo_occ_fast,cell_area_um2,15564.4
stereo_occ_fast,core_area_um2,72970.7
stereo_occ_fast,die_area_um2,75464.3
stereo_occ_fast,excepted_endpoints,606
stereo_occ_fast,exceptions,30
stereo_occ_fast,hold_slack_ns,0.007327
stereo_occ_fast,max_delays_ns,5.90915
stereo_occ_fast,period_ns,0.6061
stereo_occ_fast,power_mw,250.381
stereo_occ_fast,setup_slack_ns,0.010202
stereo_occ_fast,synth_cells,80473
stereo_occ_fast,timed_endpoints,98544
stereo_occ_fast,wire_length_um,481105
stereo_occ_fast-revb,bench_cycles,54234
stereo_occ_fast-revb,bench_pairs_per_cycle,1
stereo_occ_fast-revb,bench_workload_end_ns,36487.7
stereo_occ_fast-revb,bench_workload_start_ns,53.96
stereo_occ_fast-revb,cell_area_um2,15570.1
stereo_occ_fast-revb,core_area_um2,66570.7
stereo_occ_fast-revb,die_area_um2,68919.6
stereo_occ_fast-revb,excepted_endpoints,606
stereo_occ_fast-revb,exceptions,30
stereo_occ_fast-revb,hold_slack_ns,0.011088
stereo_occ_fast-revb,max_delays_ns,5.90915
stereo_occ_fast-revb,period_ns,0.6061
stereo_occ_fast-revb,power_mw,249.238
stereo_occ_fast-revb,setup_slack_ns,0.010264
stereo_occ_fast-revb,synth_cells,80473
stereo_occ_fast-revb,timed_endpoints,98534
stereo_occ_fast-revb,wire_length_um,468688
