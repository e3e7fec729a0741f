name,figure,value
rxv,bench_bytes_per_cycle,64
rxv,bench_descriptors_per_cycle,1
rxv,bench_latency_cycles,8
rxv,cell_area_um2,7184.19
rxv,core_area_um2,19618.8
rxv,die_area_um2,20855.2
rxv,excepted_endpoints,23684
rxv,exceptions,24
rxv,hold_slack_ns,0.006171
rxv,max_delays_ns,2.25
rxv,period_ns,1
rxv,power_mw,92.1239
rxv,setup_slack_ns,0.023059
rxv,synth_cells,39925
rxv,timed_endpoints,50479
rxv,wire_length_um,414117
rxv_compact,bench_bytes_per_cycle,64
rxv_compact,bench_descriptors_per_cycle,1
rxv_compact,bench_latency_cycles,8
rxv_compact,cell_area_um2,7161.11
rxv_compact,core_area_um2,16506
rxv_compact,die_area_um2,17641.6
rxv_compact,excepted_endpoints,23954
rxv_compact,exceptions,24
rxv_compact,hold_slack_ns,0.006004
rxv_compact,max_delays_ns,2.25
rxv_compact,period_ns,1
rxv_compact,power_mw,91.8811
rxv_compact,setup_slack_ns,0.029733
rxv_compact,synth_cells,40715
rxv_compact,timed_endpoints,50879
rxv_compact,wire_length_um,400665
rxv_ecn,bench_bytes_per_cycle,64
rxv_ecn,bench_descriptors_per_cycle,1
rxv_ecn,bench_latency_cycles,8
rxv_ecn,cell_area_um2,7243.81
rxv_ecn,core_area_um2,19618.8
rxv_ecn,die_area_um2,20855.2
rxv_ecn,excepted_endpoints,23856
rxv_ecn,exceptions,24
rxv_ecn,hold_slack_ns,0.009853
rxv_ecn,max_delays_ns,2.25
rxv_ecn,period_ns,1
rxv_ecn,power_mw,92.247
rxv_ecn,setup_slack_ns,0.013385
rxv_ecn,synth_cells,40247
rxv_ecn,timed_endpoints,50731
rxv_ecn,wire_length_um,429616
