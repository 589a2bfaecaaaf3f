name,figure,value
floro_vsu,bench_conflict_free_latency_cycles,17
floro_vsu,bench_cycles,4010
floro_vsu,bench_measure_end_ns,3799.9
floro_vsu,bench_measure_start_ns,1666.5
floro_vsu,bench_samples_per_cycle,1.929
floro_vsu,cell_area_um2,17463.5
floro_vsu,core_area_um2,46175.7
floro_vsu,die_area_um2,47121.1
floro_vsu,excepted_endpoints,832
floro_vsu,exceptions,18
floro_vsu,hold_slack_ns,0.004877
floro_vsu,max_delays_ns,16.98
floro_vsu,period_ns,0.98
floro_vsu,power_mw,146.067
floro_vsu,setup_slack_ns,0.024194
floro_vsu,synth_cells,102631
floro_vsu,timed_endpoints,69961
floro_vsu,wire_length_um,690793
floro_vsu_eco,bench_conflict_free_latency_cycles,17
floro_vsu_eco,bench_cycles,4010
floro_vsu_eco,bench_measure_end_ns,3799.9
floro_vsu_eco,bench_measure_start_ns,1666.5
floro_vsu_eco,bench_samples_per_cycle,1.929
floro_vsu_eco,cell_area_um2,17463.5
floro_vsu_eco,core_area_um2,46175.7
floro_vsu_eco,die_area_um2,47121.1
floro_vsu_eco,excepted_endpoints,832
floro_vsu_eco,exceptions,18
floro_vsu_eco,hold_slack_ns,0.002828
floro_vsu_eco,max_delays_ns,16.94
floro_vsu_eco,period_ns,0.94
floro_vsu_eco,power_mw,150.981
floro_vsu_eco,setup_slack_ns,0.006126
floro_vsu_eco,synth_cells,102631
floro_vsu_eco,timed_endpoints,69961
floro_vsu_eco,wire_length_um,690793
