{
 "top": "c2c_lane",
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
  "rtl/c2c_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "c2c_tb",
  "files": [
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
   "rtl/susak_c2c.sv",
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
   "+test=xcheck"
  ],
  "instance": "dut.u_lane0"
 },
 "spec": "doc/spec.rst",
 "model": "model/c2c_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/c2c_lane/config.mk",
  "sdc": [
   "constraints/grade_1100.sdc",
   "constraints/c2c_lane.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
