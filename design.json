{
 "top": "susak_c2c",
 "files": [
  "rtl/c2c_pkg.sv",
  "rtl/c2c_sram_256x64.sv",
  "rtl/c2c_icg.sv",
  "rtl/c2c_sync.sv",
  "rtl/lane_input.sv",
  "rtl/lane_linebuf.sv",
  "rtl/lane_window.sv",
  "rtl/lane_interp.sv",
  "rtl/lane_corr.sv",
  "rtl/lane_coef.sv",
  "rtl/lane_output.sv",
  "rtl/lane_clkctl.sv",
  "rtl/c2c_lane.sv",
  "rtl/c2c_sram_128x64.sv",
  "rtl/rst_sync.sv",
  "rtl/trk_bcast.sv",
  "rtl/trk_memport.sv",
  "rtl/trk_lzc.sv",
  "rtl/trk_divstep.sv",
  "rtl/trk_sum.sv",
  "rtl/trk_newton.sv",
  "rtl/trk_active.sv",
  "rtl/trk_coef.sv",
  "rtl/trk_region.sv",
  "rtl/ring_station.sv",
  "rtl/ring_bridge.sv",
  "rtl/trk_stat.sv",
  "rtl/susak_c2c.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "c2c_tb",
  "files": [
   "tb/c2c_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=pitch_ends",
   "+test=track",
   "+test=flat",
   "+test=slew",
   "+test=gaps",
   "+test=regions",
   "+test=ring",
   "+test=resets",
   "+test=xcheck",
   "+test=tstat_wrap",
   "+test=ring_timing"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/c2c_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "c2c_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/susak_c2c/config.mk",
  "sdc": [
   "constraints/susak_c2c.sdc"
  ]
 },
 "goal": {
  "figure": "bench_gpixels_per_s",
  "claimed": 8.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
