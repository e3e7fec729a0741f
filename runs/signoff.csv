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
