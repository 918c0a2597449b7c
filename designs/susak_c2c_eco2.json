{
 "top": "susak_c2c",
 "files": [
  "build/eco2/src/rtl/c2c_pkg.sv",
  "build/eco2/src/rtl/c2c_sram_256x64.sv",
  "build/eco2/src/rtl/c2c_icg.sv",
  "build/eco2/src/rtl/c2c_sync.sv",
  "build/eco2/src/rtl/lane_input.sv",
  "build/eco2/src/rtl/lane_linebuf.sv",
  "build/eco2/src/rtl/lane_window.sv",
  "build/eco2/src/rtl/lane_interp.sv",
  "build/eco2/src/rtl/lane_corr.sv",
  "build/eco2/src/rtl/lane_coef.sv",
  "build/eco2/src/rtl/lane_output.sv",
  "build/eco2/src/rtl/lane_clkctl.sv",
  "build/eco2/src/rtl/c2c_lane.sv",
  "build/eco2/src/rtl/c2c_sram_128x64.sv",
  "build/eco2/src/rtl/rst_sync.sv",
  "build/eco2/src/rtl/trk_bcast.sv",
  "build/eco2/src/rtl/trk_memport.sv",
  "build/eco2/src/rtl/trk_lzc.sv",
  "build/eco2/src/rtl/trk_divstep.sv",
  "build/eco2/src/rtl/trk_sum.sv",
  "build/eco2/src/rtl/trk_newton.sv",
  "build/eco2/src/rtl/trk_active.sv",
  "build/eco2/src/rtl/trk_coef.sv",
  "build/eco2/src/rtl/trk_region.sv",
  "build/eco2/src/rtl/ring_station.sv",
  "build/eco2/src/rtl/ring_bridge.sv",
  "build/eco2/src/rtl/trk_stat.sv",
  "build/eco2/src/rtl/susak_c2c.sv"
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
   "build/eco2/src/tb/c2c_tb.sv"
  ],
  "inc": [
   "build/eco2/src/tb"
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
 "model": "build/eco2/src/model/c2c_model.py",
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
