name,figure,value
hochtor_ohp,bench_cycles,10309
hochtor_ohp,bench_dropped_words,0
hochtor_ohp,bench_first_stall_ending_alignment,39
hochtor_ohp,bench_line_tx_words_across_core_clk_restarts,2213
hochtor_ohp,bench_rx_words_pct,73.121
hochtor_ohp,bench_rx_words_pct_after_stalls,73.085
hochtor_ohp,bench_tx_latency_max_ps,15013
hochtor_ohp,bench_tx_latency_min_ps,13597
hochtor_ohp,bench_tx_level_max,9
hochtor_ohp,bench_tx_level_min,8
hochtor_ohp,bench_tx_words_pct,73.101
hochtor_ohp,cell_area_um2,5649.82
hochtor_ohp,core_area_um2,170439
hochtor_ohp,die_area_um2,170439
hochtor_ohp,excepted_endpoints,530
hochtor_ohp,exceptions,26
hochtor_ohp,hold_slack_ns,0.0054
hochtor_ohp,max_delays_ns,13.921
hochtor_ohp,period_ns,0.8889
hochtor_ohp,power_mw,267.724
hochtor_ohp,setup_slack_ns,0.037599
hochtor_ohp,synth_cells,22754
hochtor_ohp,timed_endpoints,47542
hochtor_ohp,wire_length_um,836385
ohp_lane,bench_cycles,10309
ohp_lane,bench_dropped_words,0
ohp_lane,bench_first_stall_ending_alignment,39
ohp_lane,bench_line_tx_words_across_core_clk_restarts,2213
ohp_lane,bench_rx_words_pct,73.121
ohp_lane,bench_rx_words_pct_after_stalls,73.085
ohp_lane,bench_tx_latency_max_ps,15013
ohp_lane,bench_tx_latency_min_ps,13597
ohp_lane,bench_tx_level_max,9
ohp_lane,bench_tx_level_min,8
ohp_lane,bench_tx_words_pct,73.101
ohp_lane,cell_area_um2,2967.37
ohp_lane,core_area_um2,4681.08
ohp_lane,die_area_um2,4794.43
ohp_lane,excepted_endpoints,1256
ohp_lane,exceptions,14
ohp_lane,hold_slack_ns,0.012057
ohp_lane,max_delays_ns,11.816
ohp_lane,period_ns,0.8889
ohp_lane,power_mw,7.67114
ohp_lane,setup_slack_ns,0.089752
ohp_lane,synth_cells,12421
ohp_lane,timed_endpoints,22399
ohp_lane,wire_length_um,93300.2
