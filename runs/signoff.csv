name,figure,value
c2c_lane,bench_flat_drift_px,0
c2c_lane,bench_gpixels_per_s,8
c2c_lane,bench_latency_cycles,11
c2c_lane,bench_steady_from_ns,20280
c2c_lane,bench_steady_to_ns,30263
c2c_lane,cell_area_um2,4158.54
c2c_lane,core_area_um2,9386.6
c2c_lane,die_area_um2,18270.5
c2c_lane,excepted_endpoints,0
c2c_lane,exceptions,1
c2c_lane,hold_slack_ns,0.013348
c2c_lane,period_ns,1
c2c_lane,power_mw,26.2768
c2c_lane,setup_slack_ns,0.10798
c2c_lane,synth_cells,22820
c2c_lane,timed_endpoints,20732
c2c_lane,wire_length_um,164168
c2c_lane_1100,bench_flat_drift_px,0
c2c_lane_1100,bench_gpixels_per_s,8.801
c2c_lane_1100,bench_latency_cycles,11
c2c_lane_1100,bench_steady_from_ns,20186.2
c2c_lane_1100,bench_steady_to_ns,29260.7
c2c_lane_1100,cell_area_um2,4158.54
c2c_lane_1100,core_area_um2,9386.6
c2c_lane_1100,die_area_um2,18270.5
c2c_lane_1100,excepted_endpoints,0
c2c_lane_1100,exceptions,1
c2c_lane_1100,hold_slack_ns,0.013348
c2c_lane_1100,period_ns,0.909
c2c_lane_1100,power_mw,26.7523
c2c_lane_1100,setup_slack_ns,0.01698
c2c_lane_1100,synth_cells,22820
c2c_lane_1100,timed_endpoints,20732
c2c_lane_1100,wire_length_um,164168
susak_c2c,bench_flat_drift_px,0
susak_c2c,bench_gpixels_per_s,8
susak_c2c,bench_latency_cycles,11
susak_c2c,bench_steady_from_ns,20280
susak_c2c,bench_steady_to_ns,30263
susak_c2c,cell_area_um2,2383.41
susak_c2c,core_area_um2,102338
susak_c2c,die_area_um2,105289
susak_c2c,excepted_endpoints,592
susak_c2c,exceptions,8
susak_c2c,hold_slack_ns,0.007099
susak_c2c,max_delays_ns,11
susak_c2c,period_ns,1
susak_c2c,power_mw,116.829
susak_c2c,setup_slack_ns,0.177502
susak_c2c,synth_cells,11507
susak_c2c,timed_endpoints,16554
susak_c2c,wire_length_um,150403
susak_c2c_1100,bench_flat_drift_px,0
susak_c2c_1100,bench_gpixels_per_s,8.801
susak_c2c_1100,bench_latency_cycles,11
susak_c2c_1100,bench_steady_from_ns,20186.2
susak_c2c_1100,bench_steady_to_ns,29260.7
susak_c2c_1100,cell_area_um2,2383.41
susak_c2c_1100,core_area_um2,102338
susak_c2c_1100,die_area_um2,105289
susak_c2c_1100,excepted_endpoints,592
susak_c2c_1100,exceptions,8
susak_c2c_1100,hold_slack_ns,0.007099
susak_c2c_1100,max_delays_ns,10.909
susak_c2c_1100,period_ns,0.909
susak_c2c_1100,power_mw,119.342
susak_c2c_1100,setup_slack_ns,0.086502
susak_c2c_1100,synth_cells,11507
susak_c2c_1100,timed_endpoints,16554
susak_c2c_1100,wire_length_um,150403
susak_c2c_1100_eco2,bench_flat_drift_px,0
susak_c2c_1100_eco2,bench_gpixels_per_s,8.801
susak_c2c_1100_eco2,bench_latency_cycles,11
susak_c2c_1100_eco2,bench_steady_from_ns,20186.2
susak_c2c_1100_eco2,bench_steady_to_ns,29260.7
susak_c2c_1100_eco2,cell_area_um2,2383.41
susak_c2c_1100_eco2,core_area_um2,102338
susak_c2c_1100_eco2,die_area_um2,105289
susak_c2c_1100_eco2,excepted_endpoints,592
susak_c2c_1100_eco2,exceptions,8
susak_c2c_1100_eco2,hold_slack_ns,0.007099
susak_c2c_1100_eco2,max_delays_ns,10.909
susak_c2c_1100_eco2,period_ns,0.909
susak_c2c_1100_eco2,power_mw,119.342
susak_c2c_1100_eco2,setup_slack_ns,0.086502
susak_c2c_1100_eco2,synth_cells,11507
susak_c2c_1100_eco2,timed_endpoints,16554
susak_c2c_1100_eco2,wire_length_um,150403
susak_c2c_eco2,bench_flat_drift_px,0
susak_c2c_eco2,bench_gpixels_per_s,8
susak_c2c_eco2,bench_latency_cycles,11
susak_c2c_eco2,bench_steady_from_ns,20280
susak_c2c_eco2,bench_steady_to_ns,30263
susak_c2c_eco2,cell_area_um2,2383.41
susak_c2c_eco2,core_area_um2,102338
susak_c2c_eco2,die_area_um2,105289
susak_c2c_eco2,excepted_endpoints,592
susak_c2c_eco2,exceptions,8
susak_c2c_eco2,hold_slack_ns,0.007099
susak_c2c_eco2,max_delays_ns,11
susak_c2c_eco2,period_ns,1
susak_c2c_eco2,power_mw,116.829
susak_c2c_eco2,setup_slack_ns,0.177502
susak_c2c_eco2,synth_cells,11507
susak_c2c_eco2,timed_endpoints,16554
susak_c2c_eco2,wire_length_um,150403
