name,figure,value
txpm,bench_samples_per_cycle,4
txpm,bench_workload_end_ns,20188.7
txpm,bench_workload_start_ns,1030.8
txpm,cell_area_um2,8809.75
txpm,core_area_um2,19501
txpm,die_area_um2,20124.9
txpm,excepted_endpoints,2178
txpm,exceptions,13
txpm,hold_slack_ns,0.005486
txpm,max_delays_ns,15.889
txpm,period_ns,0.889
txpm,power_mw,107.565
txpm,setup_slack_ns,0.040701
txpm,synth_cells,51174
txpm,timed_endpoints,43932
txpm,wire_length_um,314495
txpm_eco1,bench_samples_per_cycle,4
txpm_eco1,bench_workload_end_ns,20188.7
txpm_eco1,bench_workload_start_ns,1030.8
txpm_eco1,cell_area_um2,8809.75
txpm_eco1,core_area_um2,19501
txpm_eco1,die_area_um2,20124.9
txpm_eco1,excepted_endpoints,2178
txpm_eco1,exceptions,13
txpm_eco1,hold_slack_ns,0.005224
txpm_eco1,max_delays_ns,15.889
txpm_eco1,period_ns,0.889
txpm_eco1,power_mw,107.565
txpm_eco1,setup_slack_ns,0.040701
txpm_eco1,synth_cells,51391
txpm_eco1,timed_endpoints,43932
txpm_eco1,wire_length_um,315507
