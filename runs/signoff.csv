name,figure,value
txpm,bench_samples_per_cycle,4
txpm,bench_workload_end_ns,20543.5
txpm,bench_workload_start_ns,1385.5
txpm,cell_area_um2,8840.19
txpm,core_area_um2,19501
txpm,die_area_um2,20124.9
txpm,excepted_endpoints,2178
txpm,exceptions,13
txpm,hold_slack_ns,0.005821
txpm,max_delays_ns,15.889
txpm,period_ns,0.889
txpm,power_mw,107.765
txpm,setup_slack_ns,0.04244
txpm,synth_cells,51165
txpm,timed_endpoints,43932
txpm,wire_length_um,324730
