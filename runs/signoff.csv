name,figure,value
c2c_lane,bench_flat_drift_px,0
c2c_lane,bench_gpixels_per_s,8
c2c_lane,bench_latency_cycles,11
c2c_lane,bench_steady_from_ns,20260
c2c_lane,bench_steady_to_ns,30243
c2c_lane,cell_area_um2,3962.09
c2c_lane,core_area_um2,9386.6
c2c_lane,die_area_um2,18270.5
c2c_lane,excepted_endpoints,0
c2c_lane,exceptions,1
c2c_lane,hold_slack_ns,0.015314
c2c_lane,period_ns,1
c2c_lane,power_mw,35.1096
c2c_lane,setup_slack_ns,0.030877
c2c_lane,synth_cells,22432
c2c_lane,timed_endpoints,20568
c2c_lane,wire_length_um,158297
