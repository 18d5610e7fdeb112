name,figure,value
nozzle_sensor,bench_idle_end_ns,35064
nozzle_sensor,bench_idle_start_ns,3808
nozzle_sensor,bench_latency_cycles,15
nozzle_sensor,bench_product_end_ns,2.28693e+06
nozzle_sensor,bench_product_start_ns,2.2149e+06
nozzle_sensor,bench_record_cycles,256
nozzle_sensor,bench_workload_end_ns,2.729e+06
nozzle_sensor,bench_workload_start_ns,2.21489e+06
nozzle_sensor,cell_area_um2,1.29506e+06
nozzle_sensor,core_area_um2,3.56921e+06
nozzle_sensor,die_area_um2,3.65029e+06
nozzle_sensor,excepted_endpoints,992
nozzle_sensor,exceptions,22
nozzle_sensor,hold_slack_ns,0.09493
nozzle_sensor,max_delays_ns,47.8125
nozzle_sensor,period_ns,7.8125
nozzle_sensor,power_mw,128.704
nozzle_sensor,setup_slack_ns,0.448866
nozzle_sensor,synth_cells,58037
nozzle_sensor,timed_endpoints,47642
nozzle_sensor,wire_length_um,3.98485e+06
nozzle_sensor_140mhz,bench_idle_end_ns,32350
nozzle_sensor_140mhz,bench_idle_start_ns,3775
nozzle_sensor_140mhz,bench_latency_cycles,15
nozzle_sensor_140mhz,bench_product_end_ns,2.28078e+06
nozzle_sensor_140mhz,bench_product_start_ns,2.2149e+06
nozzle_sensor_140mhz,bench_record_cycles,256
nozzle_sensor_140mhz,bench_workload_end_ns,2.68491e+06
nozzle_sensor_140mhz,bench_workload_start_ns,2.21489e+06
nozzle_sensor_140mhz,cell_area_um2,1.27375e+06
nozzle_sensor_140mhz,core_area_um2,3.56921e+06
nozzle_sensor_140mhz,die_area_um2,3.65029e+06
nozzle_sensor_140mhz,excepted_endpoints,996
nozzle_sensor_140mhz,exceptions,22
nozzle_sensor_140mhz,hold_slack_ns,0.04108
nozzle_sensor_140mhz,max_delays_ns,47.1428
nozzle_sensor_140mhz,period_ns,7.1428
nozzle_sensor_140mhz,power_mw,140.705
nozzle_sensor_140mhz,setup_slack_ns,0.202001
nozzle_sensor_140mhz,synth_cells,57965
nozzle_sensor_140mhz,timed_endpoints,47650
nozzle_sensor_140mhz,wire_length_um,3.9097e+06
nozzle_sensor_access_once,bench_idle_end_ns,450467
nozzle_sensor_access_once,bench_idle_start_ns,419211
nozzle_sensor_access_once,bench_latency_cycles,15
nozzle_sensor_access_once,bench_product_end_ns,2.28693e+06
nozzle_sensor_access_once,bench_product_start_ns,2.2149e+06
nozzle_sensor_access_once,bench_record_cycles,256
nozzle_sensor_access_once,bench_workload_end_ns,2.729e+06
nozzle_sensor_access_once,bench_workload_start_ns,2.21489e+06
nozzle_sensor_access_once,cell_area_um2,1.3107e+06
nozzle_sensor_access_once,core_area_um2,3.56921e+06
nozzle_sensor_access_once,die_area_um2,3.65029e+06
nozzle_sensor_access_once,excepted_endpoints,1000
nozzle_sensor_access_once,exceptions,22
nozzle_sensor_access_once,hold_slack_ns,0.090196
nozzle_sensor_access_once,max_delays_ns,47.8125
nozzle_sensor_access_once,period_ns,7.8125
nozzle_sensor_access_once,power_mw,129.776
nozzle_sensor_access_once,setup_slack_ns,0.403007
nozzle_sensor_access_once,synth_cells,58094
nozzle_sensor_access_once,timed_endpoints,47650
nozzle_sensor_access_once,wire_length_um,4.0955e+06
nozzle_sensor_baseline_hold,bench_idle_end_ns,35064
nozzle_sensor_baseline_hold,bench_idle_start_ns,3808
nozzle_sensor_baseline_hold,bench_latency_cycles,15
nozzle_sensor_baseline_hold,bench_product_end_ns,2.28693e+06
nozzle_sensor_baseline_hold,bench_product_start_ns,2.2149e+06
nozzle_sensor_baseline_hold,bench_record_cycles,256
nozzle_sensor_baseline_hold,bench_workload_end_ns,2.729e+06
nozzle_sensor_baseline_hold,bench_workload_start_ns,2.21489e+06
nozzle_sensor_baseline_hold,cell_area_um2,1.29533e+06
nozzle_sensor_baseline_hold,core_area_um2,3.56921e+06
nozzle_sensor_baseline_hold,die_area_um2,3.65029e+06
nozzle_sensor_baseline_hold,excepted_endpoints,996
nozzle_sensor_baseline_hold,exceptions,22
nozzle_sensor_baseline_hold,hold_slack_ns,0.095943
nozzle_sensor_baseline_hold,max_delays_ns,47.8125
nozzle_sensor_baseline_hold,period_ns,7.8125
nozzle_sensor_baseline_hold,power_mw,128.708
nozzle_sensor_baseline_hold,setup_slack_ns,0.448865
nozzle_sensor_baseline_hold,synth_cells,58048
nozzle_sensor_baseline_hold,timed_endpoints,47650
nozzle_sensor_baseline_hold,wire_length_um,3.99228e+06
nozzle_sensor_faults_only,bench_idle_end_ns,450467
nozzle_sensor_faults_only,bench_idle_start_ns,419211
nozzle_sensor_faults_only,bench_latency_cycles,15
nozzle_sensor_faults_only,bench_product_end_ns,2.28693e+06
nozzle_sensor_faults_only,bench_product_start_ns,2.2149e+06
nozzle_sensor_faults_only,bench_record_cycles,256
nozzle_sensor_faults_only,bench_workload_end_ns,2.729e+06
nozzle_sensor_faults_only,bench_workload_start_ns,2.21489e+06
nozzle_sensor_faults_only,cell_area_um2,1.3107e+06
nozzle_sensor_faults_only,core_area_um2,3.56921e+06
nozzle_sensor_faults_only,die_area_um2,3.65029e+06
nozzle_sensor_faults_only,excepted_endpoints,1000
nozzle_sensor_faults_only,exceptions,22
nozzle_sensor_faults_only,hold_slack_ns,0.090196
nozzle_sensor_faults_only,max_delays_ns,47.8125
nozzle_sensor_faults_only,period_ns,7.8125
nozzle_sensor_faults_only,power_mw,129.773
nozzle_sensor_faults_only,setup_slack_ns,0.403007
nozzle_sensor_faults_only,synth_cells,58097
nozzle_sensor_faults_only,timed_endpoints,47650
nozzle_sensor_faults_only,wire_length_um,4.09469e+06
nozzle_sensor_respin,bench_idle_end_ns,35064
nozzle_sensor_respin,bench_idle_start_ns,3808
nozzle_sensor_respin,bench_latency_cycles,15
nozzle_sensor_respin,bench_product_end_ns,2.28693e+06
nozzle_sensor_respin,bench_product_start_ns,2.2149e+06
nozzle_sensor_respin,bench_record_cycles,256
nozzle_sensor_respin,bench_workload_end_ns,2.729e+06
nozzle_sensor_respin,bench_workload_start_ns,2.21489e+06
nozzle_sensor_respin,cell_area_um2,1.3107e+06
nozzle_sensor_respin,core_area_um2,3.56921e+06
nozzle_sensor_respin,die_area_um2,3.65029e+06
nozzle_sensor_respin,excepted_endpoints,996
nozzle_sensor_respin,exceptions,22
nozzle_sensor_respin,hold_slack_ns,0.090196
nozzle_sensor_respin,max_delays_ns,47.8125
nozzle_sensor_respin,period_ns,7.8125
nozzle_sensor_respin,power_mw,129.772
nozzle_sensor_respin,setup_slack_ns,0.403007
nozzle_sensor_respin,synth_cells,58048
nozzle_sensor_respin,timed_endpoints,47642
nozzle_sensor_respin,wire_length_um,4.09151e+06
