name,figure,value
lieksa_iqd,bench_cycles,98982
lieksa_iqd,bench_groups_per_kcycle,1000
lieksa_iqd,bench_tile_update_cycles,8
lieksa_iqd,bench_window_end_ns,64588
lieksa_iqd,bench_window_start_ns,6097
lieksa_iqd,cell_area_um2,12142.6
lieksa_iqd,core_area_um2,66318.3
lieksa_iqd,die_area_um2,68607.7
lieksa_iqd,excepted_endpoints,0
lieksa_iqd,exceptions,1
lieksa_iqd,hold_slack_ns,0.008893
lieksa_iqd,period_ns,0.714
lieksa_iqd,power_mw,125.477
lieksa_iqd,setup_slack_ns,0.009403
lieksa_iqd,synth_cells,66322
lieksa_iqd,timed_endpoints,72796
lieksa_iqd,wire_length_um,652351
lieksa_iqd_1g5,bench_cycles,98982
lieksa_iqd_1g5,bench_groups_per_kcycle,1000
lieksa_iqd_1g5,bench_tile_update_cycles,8
lieksa_iqd_1g5,bench_window_end_ns,60246
lieksa_iqd_1g5,bench_window_start_ns,5687
lieksa_iqd_1g5,cell_area_um2,12118.9
lieksa_iqd_1g5,core_area_um2,66318.3
lieksa_iqd_1g5,die_area_um2,68607.7
lieksa_iqd_1g5,excepted_endpoints,0
lieksa_iqd_1g5,exceptions,1
lieksa_iqd_1g5,hold_slack_ns,0.00702
lieksa_iqd_1g5,period_ns,0.666
lieksa_iqd_1g5,power_mw,129.806
lieksa_iqd_1g5,setup_slack_ns,0.008003
lieksa_iqd_1g5,synth_cells,66993
lieksa_iqd_1g5,timed_endpoints,72796
lieksa_iqd_1g5,wire_length_um,653840
lieksa_iqd_compact,bench_cycles,98982
lieksa_iqd_compact,bench_groups_per_kcycle,1000
lieksa_iqd_compact,bench_tile_update_cycles,8
lieksa_iqd_compact,bench_window_end_ns,64588
lieksa_iqd_compact,bench_window_start_ns,6097
lieksa_iqd_compact,cell_area_um2,12108.9
lieksa_iqd_compact,core_area_um2,59546.1
lieksa_iqd_compact,die_area_um2,61716.5
lieksa_iqd_compact,excepted_endpoints,0
lieksa_iqd_compact,exceptions,1
lieksa_iqd_compact,hold_slack_ns,0.007283
lieksa_iqd_compact,period_ns,0.714
lieksa_iqd_compact,power_mw,126.24
lieksa_iqd_compact,setup_slack_ns,0.006514
lieksa_iqd_compact,synth_cells,65879
lieksa_iqd_compact,timed_endpoints,72796
lieksa_iqd_compact,wire_length_um,672217
lieksa_iqd_eco1,bench_cycles,98982
lieksa_iqd_eco1,bench_groups_per_kcycle,1000
lieksa_iqd_eco1,bench_tile_update_cycles,8
lieksa_iqd_eco1,bench_window_end_ns,64588
lieksa_iqd_eco1,bench_window_start_ns,6097
lieksa_iqd_eco1,cell_area_um2,12142.9
lieksa_iqd_eco1,core_area_um2,66318.3
lieksa_iqd_eco1,die_area_um2,68607.7
lieksa_iqd_eco1,excepted_endpoints,0
lieksa_iqd_eco1,exceptions,1
lieksa_iqd_eco1,hold_slack_ns,0.008893
lieksa_iqd_eco1,period_ns,0.714
lieksa_iqd_eco1,power_mw,125.477
lieksa_iqd_eco1,setup_slack_ns,0.009403
lieksa_iqd_eco1,synth_cells,65879
lieksa_iqd_eco1,timed_endpoints,72796
lieksa_iqd_eco1,wire_length_um,652371
lieksa_iqd_lowpower,bench_cycles,98982
lieksa_iqd_lowpower,bench_groups_per_kcycle,1000
lieksa_iqd_lowpower,bench_tile_update_cycles,8
lieksa_iqd_lowpower,bench_window_end_ns,64588
lieksa_iqd_lowpower,bench_window_start_ns,6097
lieksa_iqd_lowpower,cell_area_um2,11782.8
lieksa_iqd_lowpower,core_area_um2,66318.3
lieksa_iqd_lowpower,die_area_um2,68607.7
lieksa_iqd_lowpower,excepted_endpoints,0
lieksa_iqd_lowpower,exceptions,1
lieksa_iqd_lowpower,hold_slack_ns,0.006903
lieksa_iqd_lowpower,period_ns,0.714
lieksa_iqd_lowpower,power_mw,117.099
lieksa_iqd_lowpower,setup_slack_ns,0.019727
lieksa_iqd_lowpower,synth_cells,66063
lieksa_iqd_lowpower,timed_endpoints,73291
lieksa_iqd_lowpower,wire_length_um,643489
