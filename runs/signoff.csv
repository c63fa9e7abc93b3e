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
lieksa_iqd,exceptions,2
lieksa_iqd,hold_slack_ns,0.008893
lieksa_iqd,period_ns,0.714
lieksa_iqd,power_mw,125.477
lieksa_iqd,setup_slack_ns,0.009403
lieksa_iqd,synth_cells,66322
lieksa_iqd,timed_endpoints,59508
lieksa_iqd,wire_length_um,652351
