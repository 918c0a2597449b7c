export DESIGN_NAME = susak_c2c
export DESIGN_NICKNAME = susak_c2c

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(LANE_VIEWS)/c2c_lane.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export MACRO_SLOW_LIBS = $(LANE_VIEWS)/c2c_lane_slow.lib
export MACRO_FAST_LIBS = $(LANE_VIEWS)/c2c_lane_fast.lib
export MACRO_TYPICAL_LIBS = $(LANE_VIEWS)/c2c_lane_typical.lib

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# FLOORPLAN
# Rows within 3 um of a lane are cut, so the channels between lanes (under
# 6 um) hold no cells. Each strip keeps about 15 um of rows beside that halo,
# since the tap rule removes rows under 14 um and a strip of 17 um lost its
# rows to rounding. The outline derives the channels and the band from the
# lane.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 3
export STRIP_WIDTH = 18
export BAND_LEAST_HEIGHT = 56
export BANK_CHANNEL = 5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/susak_c2c_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/susak_c2c_pins.tcl
# Release 1.0's pins, which both speed grades keep
export PIN_PLAN = $(REPO_DIR)/doc/susak_c2c_1.0_abstract.json
export PDN_TCL = $(FLOW_DIR)/scripts/susak_c2c_pdn.tcl

# SPARE CELLS
# Groups on a grid over the band, no register farther than 25 um from one,
# and one beside each control block and broadcast station. The ring's groups
# have their flops on ring_clk.
export SPARE_DISTANCE = 25
export SPARE_CLOCKS = free free
export SPARE_BESIDE_EXCLUDE = c2c_lane
export SPARE_NEAR = bridgering:u_ring_bridge/*:ring_clk bridgecore:u_ring_bridge/*:clk \
  station:u_ring_station/*:ring_clk newton:u_trk_newton/*:clk region:u_trk_region/*:clk \
  bcastnear:u_trk_coef/u_bcast_near/*:clk bcastcopy:u_trk_coef/u_bcast_copy/*:clk \
  bcastlane0:u_trk_coef/g_lane*0*.u_bcast_lane/*:clk bcastlane1:u_trk_coef/g_lane*1*.u_bcast_lane/*:clk \
  bcastlane2:u_trk_coef/g_lane*2*.u_bcast_lane/*:clk bcastlane3:u_trk_coef/g_lane*3*.u_bcast_lane/*:clk

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/susak_c2c_strips.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/susak_c2c_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/susak_c2c_resize.tcl
export SCAN_CHAINS = clk:16 clk:17 ring_clk:18
export SCAN_SYNC_PATTERN = *sync_q*

# CLOCK TREE
# The trunk to the lanes is drawn before the tree builder runs, and the
# register tree's delay and the SRAM clocks are set after it.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/susak_c2c_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/susak_c2c_post_cts.tcl

# Hold repair aims at 15 ps here, not the lane's 20. At the top, flat timing
# and timing with the lanes' views agree within 1 ps on the partition ports,
# so the margin only has to cover the step to extracted parasitics, which
# took 6 to 10 ps off the fast corner's hold. At 20 ps two thirds of the
# top's hold buffers sat on scan hops and lane sums that met hold without
# them.
export HOLD_SLACK_MARGIN = 15

# ROUTING
# Over the lanes only M7 is free, since their views block M1 to M6.
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/susak_c2c_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/susak_c2c_grt_post.tcl

# FINISH
# The routed lanes' GDS is merged in. The SRAMs have no layout.
export ADDITIONAL_GDS = $(LANE_GDS)
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/susak_c2c_final.tcl
