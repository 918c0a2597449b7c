set ::clock_estimate -global_routing
source [file join [file dirname [info script]] susak_c2c_clock.tcl]
estimate_parasitics -global_routing

# NEAR AND FAR LANES
# The far lanes' clock wires were priced at placement on slower layers than
# the M7 they are routed on, so the near lanes are matched to them again on
# the global routes, a delay stage fewer where the near lane comes late.
global_route -start_incremental
foreach {near far} {1 0 2 3} {
  set target [clock_arrival u_lane$far/clk]
  while {[clock_arrival u_lane$near/clk] - $target > 8.0 && [remove_stage clk_trunk_lane$near]} {}
  puts "lane $near: [match_arrival clk_trunk_lane$near u_lane$near/clk $target]"
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# The congestion picture is drawn from a DEF of the placement.
write_def $::env(RESULTS_DIR)/5_1_grt.def

# SUMMARY
set summary [open $::env(REPORTS_DIR)/grt_summary.txt w]
foreach corner $::env(CORNERS) {
  puts $summary [format "%-5s setup WNS %9.1f ps, TNS %11.1f ps, hold WNS %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
foreach lane {0 1 2 3} {
  puts $summary [format "u_lane%d/clk %8.1f ps" $lane [clock_arrival u_lane$lane/clk]]
}
close $summary
