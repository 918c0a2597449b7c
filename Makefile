include tools/tools.mk
-include tools/checks.mk
include mk/ci.mk
.DEFAULT_GOAL := all

NUM_CORES ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF ?= signoff

RTL_PACKAGE := rtl/c2c_pkg.sv
RTL_SOURCES ?= $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv)))
LANE_SOURCES ?= $(RTL_PACKAGE) $(addprefix rtl/,c2c_icg.sv c2c_sram_256x64.sv c2c_sync.sv) \
  $(sort $(wildcard rtl/lane_*.sv)) rtl/c2c_lane.sv
FLOW_COMMON := flow/asap7.mk tools/tools.mk $(addprefix flow/scripts/,tapcell.tcl scan_swap.tcl \
  scan_stitch.tcl post_cts.tcl export_place.tcl save_image.tcl)
LANE_FLOW := $(FLOW_COMMON) flow/c2c_lane/config.mk $(sort $(wildcard flow/scripts/c2c_lane_*.tcl))
TOP_FLOW := $(FLOW_COMMON) flow/susak_c2c/config.mk $(sort $(wildcard flow/scripts/susak_c2c_*.tcl))

SRAM_256_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_256_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_128_LEF := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_128_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

.PHONY: all synth-lane place-lane abstract-lane cts-lane route-lane gds-lane signoff-lane \
  synth-top place-top cts-top route-top gds-top signoff-top ci-flow check-floorplan \
  check-floorplan-top test-check-floorplan clean FORCE
all: place-lane

FORCE:

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and its settings, and is written
# only when they change, so a stage is redone when content changes, not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# STOCK FLOW
# $(call flow,LEVEL,TARGETS) runs the stock flow in build/LEVEL/orfs. The
# netlist and SDC are placed by hand and marked old, so the flow takes them.
flow_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
define flow
$(MAKE) --no-print-directory -C $(BUILD)/$(1)/orfs -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  SYNTH_NETLIST=$(abspath $(BUILD)/$(1)/synth/$(1).v) \
  OUTLINE_MK=$(abspath $(BUILD)/$(1)/orfs/outline.mk) \
  LANE_VIEWS=$(abspath $(BUILD)/c2c_lane/views) \
  NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS) \
  -o results/asap7/$(1)/base/1_2_yosys.v -o results/asap7/$(1)/base/1_2_yosys.sdc \
  $(2)
endef
flow_script = $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(basename $(2)) $(3))

# The router draws no picture, so OpenROAD draws it from the DEF.
OPENROAD ?= /usr/local/bin/openroad
picture = $(call flow_script,$(1),save_image.tcl,IMAGE_STAGE=3_place IMAGE_FILE=$(abspath $(2)) OPENROAD_EXE=$(OPENROAD))

# Fresh flow folder with the synthesized netlist and the SDC in place
define flow_start
rm -rf $(BUILD)/$(1)/orfs
mkdir -p $(call flow_results,$(1))
cp $(BUILD)/$(1)/synth/$(1).v $(call flow_results,$(1))/1_2_yosys.v
cp constraints/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc
endef

# LANE SYNTHESIS
LANE_KEEP := lane_*

$(BUILD)/c2c_lane/synth/inputs.sha: FORCE
	$(call stamp,$(LANE_SOURCES) constraints/c2c_lane.sdc tools/synth.tcl tools/tools.mk,$(LANE_KEEP))

$(BUILD)/c2c_lane/synth/c2c_lane.v: $(BUILD)/c2c_lane/synth/inputs.sha
	$(call synthesize,c2c_lane,$(LANE_SOURCES),constraints/c2c_lane.sdc,$@,,$(SRAM_256_LIB),$(SRAM_256_LEF),$(LANE_KEEP))

synth-lane: $(BUILD)/c2c_lane/synth/c2c_lane.v

# LANE PLACEMENT
# Outline, floorplan with scan swap, banks, taps and grid, then placement
# with the chains stitched after the first global placement.
$(BUILD)/c2c_lane/place.sha: $(BUILD)/c2c_lane/synth/c2c_lane.v FORCE
	$(call stamp,$< constraints/c2c_lane.sdc $(LANE_FLOW),)

$(BUILD)/c2c_lane/place.done: $(BUILD)/c2c_lane/place.sha
	$(call flow_start,c2c_lane)
	$(call flow_script,c2c_lane,c2c_lane_outline.tcl)
	$(call flow,c2c_lane,place)
	$(call flow_script,c2c_lane,export_place.tcl)
	$(call picture,c2c_lane,$(BUILD)/c2c_lane/c2c_lane_place.png)
	touch $@

place-lane: $(BUILD)/c2c_lane/place.done

# LANE VIEWS
# Each corner's Liberty is written in a session of its own, from the SDC
# without driving cells.
$(BUILD)/c2c_lane/views.sha: $(BUILD)/c2c_lane/place.done FORCE
	$(call stamp,$(call flow_results,c2c_lane)/$(VIEW_STAGE).odb flow/scripts/write_views.tcl,)

# Views come from the placed lane until it is routed.
VIEW_STAGE ?= 3_place

$(BUILD)/c2c_lane/views/c2c_lane.lef: $(BUILD)/c2c_lane/views.sha
	mkdir -p $(@D)
	$(call flow_script,c2c_lane,write_views.tcl,CORNERS=slow VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)))
	$(call flow_script,c2c_lane,write_views.tcl,CORNERS=fast VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)))
	$(call flow_script,c2c_lane,write_views.tcl,CORNERS=typical VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)))

abstract-lane: $(BUILD)/c2c_lane/views/c2c_lane.lef

# CI FLOW
# The lane through placement, held to its constraints, macros and supplies,
# and to the floorplan and scan targets.
ci-flow: $(BUILD)/c2c_lane/place.done
	$(call flow_script,c2c_lane,check_place.tcl)
	$(MAKE) --no-print-directory check-floorplan

FLOORPLAN_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
check_floorplan = openroad -python -exit scripts/check_floorplan.py --level $(1) \
  --def $(call flow_results,$(1))/3_place.def --config flow/$(1)/config.mk \
  --limits signoff/$(1).limits.toml $(foreach lef,$(FLOORPLAN_LEFS) $(2),--lef $(lef))

check-floorplan: $(BUILD)/c2c_lane/place.done
	$(call check_floorplan,c2c_lane,$(SRAM_256_LEF))

# The check must fail on a lane with a rotated bank and a misplaced clock pin.
test-check-floorplan:
	! openroad -python -exit scripts/check_floorplan.py --level c2c_lane \
	  --def tests/cases/check_floorplan/lane_rotated_bank.def --config flow/c2c_lane/config.mk \
	  --limits signoff/c2c_lane.limits.toml $(foreach lef,$(FLOORPLAN_LEFS) $(SRAM_256_LEF),--lef $(lef)) \
	  > $(BUILD)/check_floorplan_case.log 2>&1
	grep -F -x -f tests/cases/check_floorplan/expected.txt $(BUILD)/check_floorplan_case.log \
	  | diff - tests/cases/check_floorplan/expected.txt

check-floorplan-top: $(BUILD)/susak_c2c/place.done
	$(call check_floorplan,susak_c2c,$(TOP_MACRO_LEFS))

# LANE LATER STAGES
cts-lane: $(BUILD)/c2c_lane/place.done
	$(call flow,c2c_lane,cts)

route-lane: cts-lane
	$(call flow,c2c_lane,route)

gds-lane: route-lane
	$(call flow,c2c_lane,finish)
	mkdir -p $(BUILD)/c2c_lane/final
	cp $(call flow_results,c2c_lane)/6_final.def $(call flow_results,c2c_lane)/6_final.gds $(BUILD)/c2c_lane/final/

signoff-lane: gds-lane
	$(SIGNOFF) run signoff/c2c_lane.toml

# TOP SYNTHESIS
# The lanes are hardened blocks, timed by the placed lane's slow view.
TOP_KEEP := trk_* ring_* rst_sync c2c_sync
TOP_MACRO_LIBS := $(SRAM_256_LIB) $(SRAM_128_LIB) $(BUILD)/c2c_lane/views/c2c_lane_slow.lib
TOP_MACRO_LEFS := $(SRAM_256_LEF) $(SRAM_128_LEF) $(BUILD)/c2c_lane/views/c2c_lane.lef

$(BUILD)/susak_c2c/synth/inputs.sha: $(BUILD)/c2c_lane/views/c2c_lane.lef FORCE
	$(call stamp,$(RTL_SOURCES) constraints/susak_c2c.sdc tools/synth.tcl tools/tools.mk $(TOP_MACRO_LIBS),$(TOP_KEEP))

$(BUILD)/susak_c2c/synth/susak_c2c.v: $(BUILD)/susak_c2c/synth/inputs.sha
	$(call synthesize,susak_c2c,$(RTL_SOURCES),constraints/susak_c2c.sdc,$@,c2c_lane,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_KEEP))

synth-top: $(BUILD)/susak_c2c/synth/susak_c2c.v

# TOP PLACEMENT
$(BUILD)/susak_c2c/place.sha: $(BUILD)/susak_c2c/synth/susak_c2c.v FORCE
	$(call stamp,$< constraints/susak_c2c.sdc $(TOP_FLOW) $(BUILD)/c2c_lane/views/*,)

$(BUILD)/susak_c2c/place.done: $(BUILD)/susak_c2c/place.sha
	$(call flow_start,susak_c2c)
	$(call flow_script,susak_c2c,susak_c2c_outline.tcl)
	$(call flow,susak_c2c,place)
	$(call flow_script,susak_c2c,export_place.tcl)
	$(call picture,susak_c2c,$(BUILD)/susak_c2c/susak_c2c_place.png)
	touch $@

place-top: $(BUILD)/susak_c2c/place.done

# TOP LATER STAGES
cts-top: $(BUILD)/susak_c2c/place.done
	$(call flow,susak_c2c,cts)

route-top: cts-top
	$(call flow,susak_c2c,route)

gds-top: route-top
	$(call flow,susak_c2c,finish)
	mkdir -p $(BUILD)/susak_c2c/final
	cp $(call flow_results,susak_c2c)/6_final.def $(call flow_results,susak_c2c)/6_final.gds $(BUILD)/susak_c2c/final/

signoff-top: gds-top
	$(SIGNOFF) run signoff/susak_c2c.toml

clean:
	rm -rf $(BUILD)/c2c_lane $(BUILD)/susak_c2c
