name,figure,value
ddu_lane,bench_lane0_gate_records,357
ddu_lane,bench_lane0_gate_stopped_cycles,1072
ddu_lane,bench_lane0_gate_wake_cycles,16
ddu_lane,bench_lane0_wb_drops,0
ddu_lane,bench_lane0_wb_merges,0
ddu_lane,bench_lane1_gate_records,437
ddu_lane,bench_lane1_gate_stopped_cycles,1070
ddu_lane,bench_lane1_gate_wake_cycles,16
ddu_lane,bench_lane1_wb_drops,0
ddu_lane,bench_lane1_wb_merges,0
ddu_lane,bench_lane2_gate_records,285
ddu_lane,bench_lane2_gate_stopped_cycles,1070
ddu_lane,bench_lane2_gate_wake_cycles,16
ddu_lane,bench_lane2_wb_drops,0
ddu_lane,bench_lane2_wb_merges,0
ddu_lane,bench_lane3_gate_records,375
ddu_lane,bench_lane3_gate_stopped_cycles,1066
ddu_lane,bench_lane3_gate_wake_cycles,16
ddu_lane,bench_lane3_wb_drops,0
ddu_lane,bench_lane3_wb_merges,0
ddu_lane,bench_lane_pixels_per_kcycle,1000
ddu_lane,bench_solver_occupancy_pct,94
ddu_lane,bench_writeback_to_weights_cycles,49
ddu_lane,cell_area_um2,419638
ddu_lane,core_area_um2,1.27224e+06
ddu_lane,die_area_um2,1.29408e+06
ddu_lane,excepted_endpoints,0
ddu_lane,exceptions,4
ddu_lane,hold_slack_ns,0.055941
ddu_lane,period_ns,7.5
ddu_lane,power_mw,14.964
ddu_lane,setup_slack_ns,0.491941
ddu_lane,synth_cells,21278
ddu_lane,timed_endpoints,14254
ddu_lane,wire_length_um,1.61587e+06
tours_ddu,bench_lane0_gate_records,357
tours_ddu,bench_lane0_gate_stopped_cycles,1072
tours_ddu,bench_lane0_gate_wake_cycles,16
tours_ddu,bench_lane0_wb_drops,0
tours_ddu,bench_lane0_wb_merges,0
tours_ddu,bench_lane1_gate_records,437
tours_ddu,bench_lane1_gate_stopped_cycles,1070
tours_ddu,bench_lane1_gate_wake_cycles,16
tours_ddu,bench_lane1_wb_drops,0
tours_ddu,bench_lane1_wb_merges,0
tours_ddu,bench_lane2_gate_records,285
tours_ddu,bench_lane2_gate_stopped_cycles,1070
tours_ddu,bench_lane2_gate_wake_cycles,16
tours_ddu,bench_lane2_wb_drops,0
tours_ddu,bench_lane2_wb_merges,0
tours_ddu,bench_lane3_gate_records,375
tours_ddu,bench_lane3_gate_stopped_cycles,1066
tours_ddu,bench_lane3_gate_wake_cycles,16
tours_ddu,bench_lane3_wb_drops,0
tours_ddu,bench_lane3_wb_merges,0
tours_ddu,bench_lane_pixels_per_kcycle,1000
tours_ddu,bench_solver_occupancy_pct,94
tours_ddu,bench_writeback_to_weights_cycles,49
tours_ddu,cell_area_um2,632422
tours_ddu,core_area_um2,6.74228e+06
tours_ddu,die_area_um2,7.10569e+06
tours_ddu,excepted_endpoints,734
tours_ddu,exceptions,18
tours_ddu,hold_slack_ns,0.045179
tours_ddu,max_delays_ns,37.5
tours_ddu,period_ns,7.5
tours_ddu,power_mw,69.7648
tours_ddu,setup_slack_ns,0.176264
tours_ddu,synth_cells,25547
tours_ddu,timed_endpoints,28961
tours_ddu,wire_length_um,2.70708e+06
