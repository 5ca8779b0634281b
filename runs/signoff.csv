name,figure,value
agave_lane,bench_reconverge_samples,384
agave_lane,bench_restore_cycles,22
agave_lane,bench_sample_cycles,18
agave_lane,bench_traffic_end_ns,95441
agave_lane,bench_traffic_start_ns,28735
agave_lane,cell_area_um2,4820.25
agave_lane,core_area_um2,7893.25
agave_lane,die_area_um2,7989.77
agave_lane,excepted_endpoints,5887
agave_lane,exceptions,24
agave_lane,hold_slack_ns,0.002993
agave_lane,max_delays_ns,1.088
agave_lane,period_ns,0.888
agave_lane,power_mw,10.7037
agave_lane,setup_slack_ns,0.002294
agave_lane,synth_cells,31420
agave_lane,timed_endpoints,14379
agave_lane,wire_length_um,139652
agave_lane_eco1,bench_reconverge_samples,384
agave_lane_eco1,bench_restore_cycles,22
agave_lane_eco1,bench_sample_cycles,18
agave_lane_eco1,bench_traffic_end_ns,95441
agave_lane_eco1,bench_traffic_start_ns,28735
agave_lane_eco1,cell_area_um2,4700.85
agave_lane_eco1,core_area_um2,7607.19
agave_lane_eco1,die_area_um2,7989.77
agave_lane_eco1,excepted_endpoints,5858
agave_lane_eco1,exceptions,24
agave_lane_eco1,hold_slack_ns,0.00169
agave_lane_eco1,max_delays_ns,1.088
agave_lane_eco1,period_ns,0.888
agave_lane_eco1,power_mw,10.3496
agave_lane_eco1,setup_slack_ns,0.00097
agave_lane_eco1,synth_cells,30132
agave_lane_eco1,timed_endpoints,14272
agave_lane_eco1,wire_length_um,137682
agave_top,bench_reconverge_samples,384
agave_top,bench_restore_cycles,22
agave_top,bench_sample_cycles,18
agave_top,bench_traffic_end_ns,95441
agave_top,bench_traffic_start_ns,28735
agave_top,cell_area_um2,3851
agave_top,core_area_um2,104423
agave_top,die_area_um2,107483
agave_top,excepted_endpoints,5935
agave_top,exceptions,28
agave_top,hold_slack_ns,0.002982
agave_top,max_delays_ns,10.888
agave_top,period_ns,0.888
agave_top,power_mw,159.438
agave_top,setup_slack_ns,0.128275
agave_top,synth_cells,20210
agave_top,timed_endpoints,18976
agave_top,wire_length_um,392297
agave_top_eco1,bench_reconverge_samples,384
agave_top_eco1,bench_restore_cycles,22
agave_top_eco1,bench_sample_cycles,18
agave_top_eco1,bench_traffic_end_ns,95441
agave_top_eco1,bench_traffic_start_ns,28735
agave_top_eco1,cell_area_um2,3847.79
agave_top_eco1,core_area_um2,104423
agave_top_eco1,die_area_um2,107483
agave_top_eco1,excepted_endpoints,5935
agave_top_eco1,exceptions,28
agave_top_eco1,hold_slack_ns,0.002365
agave_top_eco1,max_delays_ns,10.888
agave_top_eco1,period_ns,0.888
agave_top_eco1,power_mw,156.461
agave_top_eco1,setup_slack_ns,0.072505
agave_top_eco1,synth_cells,20195
agave_top_eco1,timed_endpoints,18976
agave_top_eco1,wire_length_um,401925
