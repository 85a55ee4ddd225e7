name,figure,value
ddu_lane,bench_lane0_wb_drops,0
ddu_lane,bench_lane0_wb_merges,0
ddu_lane,bench_lane1_wb_drops,0
ddu_lane,bench_lane1_wb_merges,0
ddu_lane,bench_lane2_wb_drops,0
ddu_lane,bench_lane2_wb_merges,0
ddu_lane,bench_lane3_wb_drops,0
ddu_lane,bench_lane3_wb_merges,0
ddu_lane,bench_lane_pixels_per_kcycle,1000
ddu_lane,bench_solver_occupancy_pct,94
ddu_lane,bench_writeback_to_weights_cycles,49
ddu_lane,cell_area_um2,394999
ddu_lane,core_area_um2,1.27224e+06
ddu_lane,die_area_um2,1.29408e+06
ddu_lane,excepted_endpoints,0
ddu_lane,exceptions,4
ddu_lane,hold_slack_ns,0.076749
ddu_lane,period_ns,7.5
ddu_lane,power_mw,15.8092
ddu_lane,setup_slack_ns,0.238945
ddu_lane,synth_cells,21370
ddu_lane,timed_endpoints,13156
ddu_lane,wire_length_um,1.47615e+06
tours_ddu,bench_lane0_wb_drops,0
tours_ddu,bench_lane0_wb_merges,0
tours_ddu,bench_lane1_wb_drops,0
tours_ddu,bench_lane1_wb_merges,0
tours_ddu,bench_lane2_wb_drops,0
tours_ddu,bench_lane2_wb_merges,0
tours_ddu,bench_lane3_wb_drops,0
tours_ddu,bench_lane3_wb_merges,0
tours_ddu,bench_lane_pixels_per_kcycle,1000
tours_ddu,bench_solver_occupancy_pct,94
tours_ddu,bench_writeback_to_weights_cycles,49
tours_ddu,cell_area_um2,668768
tours_ddu,core_area_um2,6.74228e+06
tours_ddu,die_area_um2,7.10569e+06
tours_ddu,excepted_endpoints,776
tours_ddu,exceptions,19
tours_ddu,hold_slack_ns,0.044648
tours_ddu,max_delays_ns,52.5
tours_ddu,period_ns,7.5
tours_ddu,power_mw,77.6608
tours_ddu,setup_slack_ns,0.393261
tours_ddu,synth_cells,27715
tours_ddu,timed_endpoints,28313
tours_ddu,wire_length_um,2.58725e+06
