export DESIGN_NAME = c2c_lane
export DESIGN_NICKNAME = c2c_lane

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# FLOORPLAN
export CORE_TARGET_UTILIZATION = 53
export CORE_ASPECT = 2
# The outline of the RTL freeze (187.92 x 93.96 um of core), which the top's
# floorplan and both speed grades share. The derived size is still reported.
export LANE_CORE_SIZE = 187.920 93.960
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/c2c_lane_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/c2c_lane_pins.tcl
# Release 1.0's pins, which both speed grades keep
export PIN_PLAN = $(REPO_DIR)/doc/c2c_lane_1.0_abstract.json
export PDN_TCL = $(FLOW_DIR)/scripts/c2c_lane_pdn.tcl

# Line banks: one row along the north edge, pins west, on 5 um channels
export BANK_CHANNEL = 5
export BANK_NEAR_PATTERN = u_linebuf*near*
export BANK_FAR_PATTERN = u_linebuf*far*

# SPARE CELLS
# No register farther than 15 um from a group. One flop of each group is on
# the datapath gate's clock and one on the free branch.
export SPARE_DISTANCE = 15
export SPARE_CLOCKS = gated free

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3
export SCAN_SYNC_PATTERN = *sync_q*

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/c2c_lane_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/c2c_lane_post_cts.tcl

# ROUTING
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
