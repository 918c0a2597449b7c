FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# LIBRARIES AND CORNERS
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(MACRO_SLOW_LIBS)
# The SRAM views are typical only, so the same file serves both corners.
# Hardened lanes have a view for each.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(MACRO_FAST_LIBS)
# The typical corner serves the partition's typical view alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(MACRO_TYPICAL_LIBS)

# The platform sets DONT_USE_CELLS after this file, and override keeps ours.
# DFFHQx4 has no scan twin, and SDFH stays free so that repair can size the
# scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(SYNTH_NETLIST)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(REPO_DIR)/constraints/$(DESIGN_NAME).sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = $(C2C_FUNC_PERIOD)
export SCAN_EN_FREE = 1

# FLOORPLAN
# The outline is derived from the netlist before the floorplan.
-include $(OUTLINE_MK)
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PIN_PLAN_TCL = $(FLOW_DIR)/scripts/place_pin_plan.tcl
export PIN_PLAN_SCRIPT = $(REPO_DIR)/scripts/pin_plan.py
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Spare groups go in after the grid and the taps, before the logic is placed.
export POST_PDN_TCL = $(FLOW_DIR)/scripts/spare_grid.tcl
export SPARE_CLOCK_PORT = clk
export SPARE_BESIDE_EXCLUDE =

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# Port budgets follow the tree, so repair waits until the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
