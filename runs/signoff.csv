name,figure,value
stereo_occ,bench_cycles,54234
stereo_occ,bench_pairs_per_cycle,1
stereo_occ,bench_workload_end_ns,36487.7
stereo_occ,bench_workload_start_ns,53.96
stereo_occ,cell_area_um2,15358.5
stereo_occ,core_area_um2,74120.2
stereo_occ,die_area_um2,76633.8
stereo_occ,excepted_endpoints,602
stereo_occ,exceptions,30
stereo_occ,hold_slack_ns,0.0105
stereo_occ,max_delays_ns,6.0101
stereo_occ,period_ns,0.6734
stereo_occ,power_mw,227.194
stereo_occ,setup_slack_ns,-0.003892
stereo_occ,synth_cells,80532
stereo_occ,timed_endpoints,98540
stereo_occ,wire_length_um,448833
