name,figure,value
c2c_lane,bench_flat_drift_px,0
c2c_lane,bench_gpixels_per_s,8
c2c_lane,bench_latency_cycles,11
c2c_lane,bench_steady_from_ns,20280
c2c_lane,bench_steady_to_ns,30263
c2c_lane,cell_area_um2,3962.09
c2c_lane,core_area_um2,9386.6
c2c_lane,die_area_um2,18270.5
c2c_lane,excepted_endpoints,0
c2c_lane,exceptions,1
c2c_lane,hold_slack_ns,0.015314
c2c_lane,period_ns,1
c2c_lane,power_mw,35.1123
c2c_lane,setup_slack_ns,0.030877
c2c_lane,synth_cells,22432
c2c_lane,timed_endpoints,20568
c2c_lane,wire_length_um,158297
susak_c2c,bench_flat_drift_px,0
susak_c2c,bench_gpixels_per_s,8
susak_c2c,bench_latency_cycles,11
susak_c2c,bench_steady_from_ns,20280
susak_c2c,bench_steady_to_ns,30263
susak_c2c,cell_area_um2,2269.42
susak_c2c,core_area_um2,102338
susak_c2c,die_area_um2,105289
susak_c2c,excepted_endpoints,592
susak_c2c,exceptions,8
susak_c2c,hold_slack_ns,0.009498
susak_c2c,max_delays_ns,11
susak_c2c,period_ns,1
susak_c2c,power_mw,159.956
susak_c2c,setup_slack_ns,0.050292
susak_c2c,synth_cells,10961
susak_c2c,timed_endpoints,16264
susak_c2c,wire_length_um,148468
