name,figure,value
floro_vsu,bench_conflict_free_latency_cycles,17
floro_vsu,bench_cycles,4010
floro_vsu,bench_measure_end_ns,3799.9
floro_vsu,bench_measure_start_ns,1666.5
floro_vsu,bench_samples_per_cycle,1.929
floro_vsu,cell_area_um2,16899.6
floro_vsu,core_area_um2,46175.7
floro_vsu,die_area_um2,47121.1
floro_vsu,excepted_endpoints,838
floro_vsu,exceptions,18
floro_vsu,hold_slack_ns,0.002615
floro_vsu,max_delays_ns,16.98
floro_vsu,period_ns,0.98
floro_vsu,power_mw,138.707
floro_vsu,setup_slack_ns,0.014681
floro_vsu,synth_cells,102633
floro_vsu,timed_endpoints,64432
floro_vsu,wire_length_um,676313
