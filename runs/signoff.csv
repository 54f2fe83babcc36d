name,figure,value
ohp_lane,bench_cycles,10309
ohp_lane,bench_dropped_words,0
ohp_lane,bench_rx_words_pct,73.121
ohp_lane,bench_tx_latency_max_ps,15013
ohp_lane,bench_tx_latency_min_ps,13766
ohp_lane,bench_tx_level_max,9
ohp_lane,bench_tx_level_min,8
ohp_lane,bench_tx_words_pct,73.101
ohp_lane,cell_area_um2,3314.56
ohp_lane,core_area_um2,4681.08
ohp_lane,die_area_um2,4794.43
ohp_lane,excepted_endpoints,1264
ohp_lane,exceptions,14
ohp_lane,hold_slack_ns,0.016874
ohp_lane,max_delays_ns,11.816
ohp_lane,period_ns,0.8889
ohp_lane,power_mw,8.18911
ohp_lane,setup_slack_ns,0.046314
ohp_lane,synth_cells,12433
ohp_lane,timed_endpoints,22419
ohp_lane,wire_length_um,86488.6
