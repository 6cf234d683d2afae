name,figure,value
rosefinch_pfs,bench_lmem_beats_per_kcycle,996
rosefinch_pfs,bench_sem_to_req_cycles,9
rosefinch_pfs,bench_workload_window_end_ns,65628
rosefinch_pfs,bench_workload_window_start_ns,16046
rosefinch_pfs,cell_area_um2,16393.5
rosefinch_pfs,core_area_um2,54879.5
rosefinch_pfs,die_area_um2,56202.3
rosefinch_pfs,excepted_endpoints,3776
rosefinch_pfs,exceptions,26
rosefinch_pfs,hold_slack_ns,0.007519
rosefinch_pfs,max_delays_ns,11.176
rosefinch_pfs,period_ns,1.176
rosefinch_pfs,power_mw,85.7712
rosefinch_pfs,setup_slack_ns,0.013639
rosefinch_pfs,synth_cells,96998
rosefinch_pfs,timed_endpoints,81282
rosefinch_pfs,wire_length_um,942903
rosefinch_pfs_eco1,bench_lmem_beats_per_kcycle,996
rosefinch_pfs_eco1,bench_sem_to_req_cycles,9
rosefinch_pfs_eco1,bench_workload_window_end_ns,65628
rosefinch_pfs_eco1,bench_workload_window_start_ns,16046
rosefinch_pfs_eco1,cell_area_um2,16382.6
rosefinch_pfs_eco1,core_area_um2,54879.5
rosefinch_pfs_eco1,die_area_um2,56202.3
rosefinch_pfs_eco1,excepted_endpoints,3776
rosefinch_pfs_eco1,exceptions,26
rosefinch_pfs_eco1,hold_slack_ns,0.010358
rosefinch_pfs_eco1,max_delays_ns,11.176
rosefinch_pfs_eco1,period_ns,1.176
rosefinch_pfs_eco1,power_mw,85.9944
rosefinch_pfs_eco1,setup_slack_ns,0.010821
rosefinch_pfs_eco1,synth_cells,97172
rosefinch_pfs_eco1,timed_endpoints,81298
rosefinch_pfs_eco1,wire_length_um,957095
