name,figure,value
hochtor_ohp,bench_cycles,10309
hochtor_ohp,bench_dropped_words,0
hochtor_ohp,bench_first_stall_ending_alignment,40
hochtor_ohp,bench_line_tx_words_across_core_clk_restarts,1450
hochtor_ohp,bench_rx_words_pct,73.121
hochtor_ohp,bench_rx_words_pct_after_stalls,73.12
hochtor_ohp,bench_tx_latency_max_ps,15013
hochtor_ohp,bench_tx_latency_min_ps,13766
hochtor_ohp,bench_tx_level_max,9
hochtor_ohp,bench_tx_level_min,8
hochtor_ohp,bench_tx_words_pct,73.101
hochtor_ohp,cell_area_um2,5685.88
hochtor_ohp,core_area_um2,170439
hochtor_ohp,die_area_um2,170439
hochtor_ohp,excepted_endpoints,530
hochtor_ohp,exceptions,26
hochtor_ohp,hold_slack_ns,0.006867
hochtor_ohp,max_delays_ns,13.921
hochtor_ohp,period_ns,0.8889
hochtor_ohp,power_mw,267.702
hochtor_ohp,setup_slack_ns,0.033531
hochtor_ohp,synth_cells,22878
hochtor_ohp,timed_endpoints,47534
hochtor_ohp,wire_length_um,841070
ohp_lane,bench_cycles,10309
ohp_lane,bench_dropped_words,0
ohp_lane,bench_first_stall_ending_alignment,40
ohp_lane,bench_line_tx_words_across_core_clk_restarts,1454
ohp_lane,bench_rx_words_pct,73.121
ohp_lane,bench_rx_words_pct_after_stalls,73.12
ohp_lane,bench_tx_latency_max_ps,15013
ohp_lane,bench_tx_latency_min_ps,13766
ohp_lane,bench_tx_level_max,9
ohp_lane,bench_tx_level_min,8
ohp_lane,bench_tx_words_pct,73.101
ohp_lane,cell_area_um2,2994.22
ohp_lane,core_area_um2,4681.08
ohp_lane,die_area_um2,4794.43
ohp_lane,excepted_endpoints,1256
ohp_lane,exceptions,14
ohp_lane,hold_slack_ns,0.011543
ohp_lane,max_delays_ns,11.816
ohp_lane,period_ns,0.8889
ohp_lane,power_mw,7.69281
ohp_lane,setup_slack_ns,0.096144
ohp_lane,synth_cells,12376
ohp_lane,timed_endpoints,22403
ohp_lane,wire_length_um,94872.5
