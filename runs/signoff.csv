name,figure,value
cmp_lane,bench_dec_latency_cycles,8
cmp_lane,bench_enc_latency_cycles,14
cmp_lane,bench_install_rd_hold_cycles,146
cmp_lane,bench_install_wr_hold_cycles,166
cmp_lane,bench_raw_only_enc_latency_cycles,14
cmp_lane,bench_raw_only_wr_cycles_per_line,4
cmp_lane,bench_rd_cycles_per_line,4
cmp_lane,bench_wr_cycles_per_line,4
cmp_lane,cell_area_um2,11097.2
cmp_lane,core_area_um2,46096
cmp_lane,die_area_um2,48008.7
cmp_lane,excepted_endpoints,248
cmp_lane,exceptions,20
cmp_lane,hold_slack_ns,0.008145
cmp_lane,max_delays_ns,17
cmp_lane,period_ns,1
cmp_lane,power_mw,90.4622
cmp_lane,setup_slack_ns,0.009698
cmp_lane,synth_cells,65375
cmp_lane,timed_endpoints,58018
cmp_lane,wire_length_um,552887
cmp_lane_compact,bench_dec_latency_cycles,8
cmp_lane_compact,bench_enc_latency_cycles,14
cmp_lane_compact,bench_install_rd_hold_cycles,146
cmp_lane_compact,bench_install_wr_hold_cycles,166
cmp_lane_compact,bench_raw_only_enc_latency_cycles,14
cmp_lane_compact,bench_raw_only_wr_cycles_per_line,4
cmp_lane_compact,bench_rd_cycles_per_line,4
cmp_lane_compact,bench_wr_cycles_per_line,4
cmp_lane_compact,cell_area_um2,11011.9
cmp_lane_compact,core_area_um2,38634
cmp_lane_compact,die_area_um2,40387.3
cmp_lane_compact,excepted_endpoints,248
cmp_lane_compact,exceptions,20
cmp_lane_compact,hold_slack_ns,0.007743
cmp_lane_compact,max_delays_ns,17
cmp_lane_compact,period_ns,1
cmp_lane_compact,power_mw,75.9731
cmp_lane_compact,setup_slack_ns,0.006533
cmp_lane_compact,synth_cells,65395
cmp_lane_compact,timed_endpoints,58038
cmp_lane_compact,wire_length_um,554080
cmp_lane_eco,bench_dec_latency_cycles,8
cmp_lane_eco,bench_enc_latency_cycles,13
cmp_lane_eco,bench_install_rd_hold_cycles,146
cmp_lane_eco,bench_install_wr_hold_cycles,166
cmp_lane_eco,bench_raw_only_enc_latency_cycles,13
cmp_lane_eco,bench_raw_only_wr_cycles_per_line,4
cmp_lane_eco,bench_rd_cycles_per_line,4
cmp_lane_eco,bench_wr_cycles_per_line,4
cmp_lane_eco,cell_area_um2,11075.4
cmp_lane_eco,core_area_um2,46096
cmp_lane_eco,die_area_um2,48008.7
cmp_lane_eco,excepted_endpoints,248
cmp_lane_eco,exceptions,20
cmp_lane_eco,hold_slack_ns,0.006979
cmp_lane_eco,max_delays_ns,17
cmp_lane_eco,period_ns,1
cmp_lane_eco,power_mw,90.3851
cmp_lane_eco,setup_slack_ns,0.012874
cmp_lane_eco,synth_cells,65003
cmp_lane_eco,timed_endpoints,57998
cmp_lane_eco,wire_length_um,552297
cmp_lane_fast,bench_dec_latency_cycles,8
cmp_lane_fast,bench_enc_latency_cycles,14
cmp_lane_fast,bench_install_rd_hold_cycles,146
cmp_lane_fast,bench_install_wr_hold_cycles,166
cmp_lane_fast,bench_raw_only_enc_latency_cycles,14
cmp_lane_fast,bench_raw_only_wr_cycles_per_line,4
cmp_lane_fast,bench_rd_cycles_per_line,4
cmp_lane_fast,bench_wr_cycles_per_line,4
cmp_lane_fast,cell_area_um2,11052.7
cmp_lane_fast,core_area_um2,46096
cmp_lane_fast,die_area_um2,48008.7
cmp_lane_fast,excepted_endpoints,248
cmp_lane_fast,exceptions,20
cmp_lane_fast,hold_slack_ns,0.008305
cmp_lane_fast,max_delays_ns,16.3
cmp_lane_fast,period_ns,0.9
cmp_lane_fast,power_mw,83.5843
cmp_lane_fast,setup_slack_ns,0.006262
cmp_lane_fast,synth_cells,65395
cmp_lane_fast,timed_endpoints,58038
cmp_lane_fast,wire_length_um,557741
