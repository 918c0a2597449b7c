include tools/tools.mk
-include tools/checks.mk
-include tools/probes.mk
-include tools/gates.mk
-include tools/eq_release.mk
-include tools/faults.mk
include mk/ci.mk
include mk/signoff.mk
include mk/reports.mk
include mk/whatif.mk
.DEFAULT_GOAL := all

NUM_CORES ?= 4
BUILD ?= build

# THREADS
# The routed database depends on the thread count of synthesis and of each
# layout step, so every one of them runs on the 14 threads that release 1.1
# was built with, whatever the command line says. NUM_CORES sets only how many
# runs go side by side (the sign-off command's checks).
override BUILD_THREADS := 14

# SPEED GRADES
# One layout serves both grades (doc/spec.rst, Speed grades): it is built at
# the 1.1 GHz grade's period, and sign-off judges it under each grade's
# limits. Every synthesis, layout step and own timing run takes the
# functional period from here; sign-off takes it from the grade files.
GRADE_PERIOD ?= 909
export C2C_FUNC_PERIOD := $(GRADE_PERIOD)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF ?= signoff

RTL_PACKAGE := rtl/c2c_pkg.sv
RTL_SOURCES ?= $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv)))
LANE_SOURCES ?= $(RTL_PACKAGE) $(addprefix rtl/,c2c_icg.sv c2c_sram_256x64.sv c2c_sync.sv) \
  $(sort $(wildcard rtl/lane_*.sv)) rtl/c2c_lane.sv
FLOW_COMMON := flow/asap7.mk tools/tools.mk scripts/pin_plan.py $(addprefix flow/scripts/,tapcell.tcl scan_swap.tcl \
  scan_stitch.tcl spare_cells.tcl spare_grid.tcl post_cts.tcl export_place.tcl save_image.tcl place_pin_plan.tcl)
LANE_FLOW := $(FLOW_COMMON) flow/c2c_lane/config.mk doc/c2c_lane_1.0_abstract.json \
  $(addprefix flow/scripts/c2c_lane_,outline.tcl macros.tcl pins.tcl pdn.tcl)
TOP_FLOW := $(FLOW_COMMON) flow/susak_c2c/config.mk doc/susak_c2c_1.0_abstract.json \
  $(sort $(wildcard flow/scripts/susak_c2c_*.tcl))

SRAM_256_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_256_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_128_LEF := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_128_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

.PHONY: all synth-lane place-lane abstract-lane views-lane clock-report-lane cts-lane grt-lane route-lane gds-lane signoff-lane \
  synth-top place-top cts-top grt-top route-top gds-top pictures-top flat-timing signoff-top ci-flow check-floorplan \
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
  NUM_CORES=$(BUILD_THREADS) $(FLOW_TOOL_VARS) \
  -o results/asap7/$(1)/base/1_2_yosys.v -o results/asap7/$(1)/base/1_2_yosys.sdc \
  $(2)
endef
flow_script = $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(basename $(2)) $(3))

# The router draws no picture, so OpenROAD draws it from the DEF.
OPENROAD ?= /usr/local/bin/openroad
picture = $(call flow_script,$(1),save_image.tcl,IMAGE_STAGE=3_place IMAGE_FILE=$(abspath $(2)) OPENROAD_EXE=$(OPENROAD))

# Fresh flow folder with the synthesized netlist and the SDC in place. The
# later stages' results go with the folder, and each later stage's mark
# depends on the one before, so they are all made again.
define flow_start
rm -rf $(BUILD)/$(1)/orfs
mkdir -p $(call flow_results,$(1))
cp $(BUILD)/$(1)/synth/$(1).v $(call flow_results,$(1))/1_2_yosys.v
cp constraints/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc
endef

# LANE SYNTHESIS
LANE_KEEP := lane_*

$(BUILD)/c2c_lane/synth/inputs.sha: FORCE
	$(call stamp,$(LANE_SOURCES) constraints/c2c_lane.sdc tools/synth.tcl tools/tools.mk,$(LANE_KEEP) $(GRADE_PERIOD))

$(BUILD)/c2c_lane/synth/c2c_lane.v: $(BUILD)/c2c_lane/synth/inputs.sha
	$(call synthesize,c2c_lane,$(LANE_SOURCES),constraints/c2c_lane.sdc,$@,,$(SRAM_256_LIB),$(SRAM_256_LEF),$(LANE_KEEP))

synth-lane: $(BUILD)/c2c_lane/synth/c2c_lane.v

# LANE PLACEMENT
# Outline, floorplan with scan swap, banks, taps and grid, then placement
# with the chains stitched after the first global placement.
$(BUILD)/c2c_lane/place.sha: $(BUILD)/c2c_lane/synth/c2c_lane.v FORCE
	$(call stamp,$< constraints/c2c_lane.sdc $(LANE_FLOW),$(GRADE_PERIOD))

$(BUILD)/c2c_lane/place.done: $(BUILD)/c2c_lane/place.sha
	$(call flow_start,c2c_lane)
	$(call flow_script,c2c_lane,c2c_lane_outline.tcl)
	$(call flow,c2c_lane,place)
	$(call flow_script,c2c_lane,export_place.tcl)
	$(call picture,c2c_lane,$(BUILD)/c2c_lane/c2c_lane_place.png)
	touch $@

place-lane: $(BUILD)/c2c_lane/place.done

# LANE VIEWS
GRADE_SDCS := constraints/grade_1000.sdc constraints/grade_1100.sdc
# Each corner's Liberty is written in a session of its own, from the SDC
# without driving cells. The views come from the routed lane, timed with its
# extracted parasitics, which are written out with its netlist and SDC.
# VIEW_STAGE=3_place gives views of the placed lane on estimated wires.
VIEW_STAGE ?= 6_final
ifeq ($(VIEW_STAGE),6_final)
VIEW_SOURCE := $(BUILD)/c2c_lane/final/6_final.gds
VIEW_SPEF := VIEW_SPEF=$(abspath $(BUILD)/c2c_lane/views/c2c_lane.spef)
else
VIEW_SOURCE := $(BUILD)/c2c_lane/place.done
VIEW_SPEF :=
endif

$(BUILD)/c2c_lane/views.sha: $(VIEW_SOURCE) FORCE
	$(call stamp,$(call flow_results,c2c_lane)/$(VIEW_STAGE).odb $(VIEW_SOURCE) constraints/c2c_lane.sdc $(GRADE_SDCS) \
	  flow/scripts/write_views.tcl flow/scripts/write_parasitics.tcl flow/scripts/write_mode_sdc.tcl,$(VIEW_STAGE))

$(BUILD)/c2c_lane/views/c2c_lane.lef: $(BUILD)/c2c_lane/views.sha
	mkdir -p $(@D)
	$(if $(VIEW_SPEF),$(call flow_script,c2c_lane,write_parasitics.tcl,VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D))))
	$(if $(VIEW_SPEF),$(call flow_script,c2c_lane,write_mode_sdc.tcl,VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)) VIEW_GRADE=1000 VIEW_MODE=func))
	$(if $(VIEW_SPEF),$(call flow_script,c2c_lane,write_mode_sdc.tcl,VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)) VIEW_GRADE=1000 VIEW_MODE=shift))
	$(if $(VIEW_SPEF),$(call flow_script,c2c_lane,write_mode_sdc.tcl,VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)) VIEW_GRADE=1100 VIEW_MODE=func))
	$(if $(VIEW_SPEF),$(call flow_script,c2c_lane,write_mode_sdc.tcl,VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)) VIEW_GRADE=1100 VIEW_MODE=shift))
	$(call flow_script,c2c_lane,write_views.tcl,CORNERS=slow VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)) $(VIEW_SPEF))
	$(call flow_script,c2c_lane,write_views.tcl,CORNERS=fast VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)) $(VIEW_SPEF))
	$(call flow_script,c2c_lane,write_views.tcl,CORNERS=typical VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(abspath $(@D)) $(VIEW_SPEF))
	$(if $(VIEW_SPEF),cp $(VIEW_SOURCE) $(@D)/c2c_lane.gds,rm -f $(@D)/c2c_lane.gds)

abstract-lane: $(BUILD)/c2c_lane/views/c2c_lane.lef
views-lane: abstract-lane

# TOP VIEWS
# Written as the lane's are, from the routed top with the lanes' views. Its
# GDS already holds the lanes. The top has no placed-only views, and the
# chip places it by this abstract, which is read back and held to the pin
# plan, the supply pins and the blockages.
.PHONY: views views-top test-check-abstract
TOP_VIEW_DIR := $(BUILD)/susak_c2c/views
TOP_VIEW_VARS = VIEW_STAGE=6_final VIEW_DIR=$(abspath $(TOP_VIEW_DIR))
TOP_VIEW_LIBS = $(foreach corner,slow fast typical,$(BUILD)/c2c_lane/views/c2c_lane_$(corner).lib)

$(BUILD)/susak_c2c/views.sha: $(BUILD)/susak_c2c/final/6_final.gds FORCE
	$(call stamp,$(call flow_results,susak_c2c)/6_final.odb $< constraints/susak_c2c.sdc $(GRADE_SDCS) \
	  flow/scripts/write_views.tcl flow/scripts/write_parasitics.tcl flow/scripts/write_mode_sdc.tcl $(TOP_VIEW_LIBS),6_final)

$(BUILD)/susak_c2c/views.done: $(BUILD)/susak_c2c/views.sha
	rm -f $@
	mkdir -p $(TOP_VIEW_DIR)
	$(call flow_script,susak_c2c,write_parasitics.tcl,$(TOP_VIEW_VARS))
	$(call flow_script,susak_c2c,write_mode_sdc.tcl,$(TOP_VIEW_VARS) VIEW_GRADE=1000 VIEW_MODE=func)
	$(call flow_script,susak_c2c,write_mode_sdc.tcl,$(TOP_VIEW_VARS) VIEW_GRADE=1000 VIEW_MODE=shift)
	$(call flow_script,susak_c2c,write_mode_sdc.tcl,$(TOP_VIEW_VARS) VIEW_GRADE=1100 VIEW_MODE=func)
	$(call flow_script,susak_c2c,write_mode_sdc.tcl,$(TOP_VIEW_VARS) VIEW_GRADE=1100 VIEW_MODE=shift)
	$(call flow_script,susak_c2c,write_views.tcl,CORNERS=slow $(TOP_VIEW_VARS) VIEW_SPEF=$(abspath $(TOP_VIEW_DIR))/susak_c2c.spef)
	$(call flow_script,susak_c2c,write_views.tcl,CORNERS=fast $(TOP_VIEW_VARS) VIEW_SPEF=$(abspath $(TOP_VIEW_DIR))/susak_c2c.spef)
	$(call flow_script,susak_c2c,write_views.tcl,CORNERS=typical $(TOP_VIEW_VARS) VIEW_SPEF=$(abspath $(TOP_VIEW_DIR))/susak_c2c.spef)
	cp $(BUILD)/susak_c2c/final/6_final.gds $(TOP_VIEW_DIR)/susak_c2c.gds
	touch $@

views-top: $(BUILD)/susak_c2c/views.done

# $(call check_sdc,SDC) fails on a written SDC that still sources a file,
# names an installed one, calls the sign-off helper or ties a driving cell to
# one corner's library. The source latency (-source) is a constraint and
# passes.
check_sdc = test -s $(1) || { echo "$(1) is missing"; exit 1; }; \
  if grep -n -E '(^|[;{[])[[:space:]]*source[[:space:]]|/opt/|at_mean_arrival|^set_driving_cell.* -library ' $(1); then \
    echo "$(1) does not stand on its own"; exit 1; fi

# $(call check_abstract,LEF,NETLIST,DEF,LANE_LEF,LOG[,REFERENCE]) reads the
# top's abstract into an empty database and holds it to the netlist's ports,
# and to the band between the lanes placed in the DEF. With a reference it
# must also keep that abstract's outline, pins and M9 straps.
ABSTRACT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
define check_abstract
openroad -python -exit scripts/check_abstract.py --top susak_c2c --lef $(ABSTRACT_TECH_LEF) --lef $(4) \
  --abstract $(1) --netlist $(2) --def $(3) $(if $(6),--reference $(6)) > $(5) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|note):|passed' $(5); test $$status -eq 0
endef

TOP_FINAL_DEF := $(BUILD)/susak_c2c/final/6_final.def
ABSTRACT_REFERENCE := doc/susak_c2c_1.0_abstract.json
MODE_SDCS := $(foreach level,c2c_lane susak_c2c,$(foreach grade,1000 1100,$(foreach mode,func shift,\
  $(BUILD)/$(level)/views/$(level)_$(mode)_$(grade).sdc)))
LANE_VIEW_LEF := $(BUILD)/c2c_lane/views/c2c_lane.lef

views: views-lane views-top
	@$(call check_sdc,$(BUILD)/c2c_lane/views/c2c_lane.sdc)
	@$(call check_sdc,$(TOP_VIEW_DIR)/susak_c2c.sdc)
	@$(foreach sdc,$(MODE_SDCS),$(call check_sdc,$(sdc));)
	@$(call check_abstract,$(TOP_VIEW_DIR)/susak_c2c.lef,$(TOP_VIEW_DIR)/susak_c2c.v,$(TOP_FINAL_DEF),$(LANE_VIEW_LEF),$(BUILD)/susak_c2c/check_abstract.log,$(ABSTRACT_REFERENCE))

# The check must fail on an abstract that lost a pin and has VSS on M8, and
# on one with a pin on the wrong edge, a tracker pin outside the band, a pin
# on M8 and no M5 blockage. Against the reference written from matching.lef,
# that abstract must pass and moved_pin.lef, with one pin a track higher,
# must fail. The SDC check must fail on the committed constraints, which use
# the helper.
ABSTRACT_CASE := tests/cases/check_abstract
ABSTRACT_CASE_LOGS := $(BUILD)/check_abstract_case

test-check-abstract:
	mkdir -p $(ABSTRACT_CASE_LOGS)
	for case in missing_pin wrong_edge; do \
	  ! ( $(call check_abstract,$(ABSTRACT_CASE)/$$case.lef,$(ABSTRACT_CASE)/ports.v,$(ABSTRACT_CASE)/susak_c2c.def,$(ABSTRACT_CASE)/c2c_lane.lef,$(ABSTRACT_CASE_LOGS)/$$case.log) ) || exit 1; \
	  grep '^FAIL:' $(ABSTRACT_CASE_LOGS)/$$case.log | diff - $(ABSTRACT_CASE)/$$case.expected || exit 1; \
	done
	$(call check_abstract,$(ABSTRACT_CASE)/matching.lef,$(ABSTRACT_CASE)/ports.v,$(ABSTRACT_CASE)/susak_c2c.def,$(ABSTRACT_CASE)/c2c_lane.lef,$(ABSTRACT_CASE_LOGS)/matching.log,$(ABSTRACT_CASE)/reference.json)
	! ( $(call check_abstract,$(ABSTRACT_CASE)/moved_pin.lef,$(ABSTRACT_CASE)/ports.v,$(ABSTRACT_CASE)/susak_c2c.def,$(ABSTRACT_CASE)/c2c_lane.lef,$(ABSTRACT_CASE_LOGS)/moved_pin.log,$(ABSTRACT_CASE)/reference.json) )
	grep '^FAIL:' $(ABSTRACT_CASE_LOGS)/moved_pin.log | diff - $(ABSTRACT_CASE)/moved_pin.expected
	! ( $(call check_sdc,constraints/susak_c2c.sdc) )

# Insertion delay of the registers and of each bank clock pin, per corner,
# from the routed lane and its extracted parasitics
$(BUILD)/c2c_lane/clock_report.txt: $(BUILD)/c2c_lane/views/c2c_lane.lef flow/scripts/c2c_lane_clock_report.tcl
	$(call flow_script,c2c_lane,c2c_lane_clock_report.tcl,REPORT_STAGE=6_final \
	  REPORT_SPEF=$(abspath $(BUILD)/c2c_lane/views/c2c_lane.spef) REPORT_FILE=$(abspath $@))

clock-report-lane: $(BUILD)/c2c_lane/clock_report.txt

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

# The check must fail on a lane with a rotated bank and a misplaced clock pin,
# and on a placed lane cut down to its spare groups, with one fault for each
# spare check and no other spare failure.
test-check-floorplan:
	! openroad -python -exit scripts/check_floorplan.py --level c2c_lane \
	  --def tests/cases/check_floorplan/lane_rotated_bank.def --config flow/c2c_lane/config.mk \
	  --limits signoff/c2c_lane.limits.toml $(foreach lef,$(FLOORPLAN_LEFS) $(SRAM_256_LEF),--lef $(lef)) \
	  > $(BUILD)/check_floorplan_case.log 2>&1
	grep -F -x -f tests/cases/check_floorplan/expected.txt $(BUILD)/check_floorplan_case.log \
	  | diff - tests/cases/check_floorplan/expected.txt
	! openroad -python -exit scripts/check_floorplan.py --level c2c_lane \
	  --def tests/cases/check_floorplan/lane_spare_faults.def --config flow/c2c_lane/config.mk \
	  --limits signoff/c2c_lane.limits.toml $(foreach lef,$(FLOORPLAN_LEFS) $(SRAM_256_LEF),--lef $(lef)) \
	  > $(BUILD)/check_floorplan_spares.log 2>&1
	grep '^FAIL: spare' $(BUILD)/check_floorplan_spares.log | diff - tests/cases/check_floorplan/lane_spare_faults.txt

check-floorplan-top: $(BUILD)/susak_c2c/place.done
	$(call check_floorplan,susak_c2c,$(TOP_MACRO_LEFS))

# LANE CLOCK TREE TO GDS
# Each stage is stamped like placement. A stage that runs first takes away
# its own results and those of every later stage.
LANE_RESULTS = $(call flow_results,c2c_lane)
LANE_STAGE_FLOW := flow/asap7.mk tools/tools.mk flow/c2c_lane/config.mk constraints/c2c_lane.sdc
lane_picture = $(call flow_script,c2c_lane,save_image.tcl,IMAGE_STAGE=$(1) IMAGE_FILE=$(abspath $(2)) OPENROAD_EXE=$(OPENROAD))

$(BUILD)/c2c_lane/cts.sha: $(BUILD)/c2c_lane/place.done FORCE
	$(call stamp,$(LANE_RESULTS)/3_place.odb $(LANE_STAGE_FLOW) flow/scripts/post_cts.tcl \
	  flow/scripts/c2c_lane_pre_cts.tcl flow/scripts/c2c_lane_post_cts.tcl,)

$(BUILD)/c2c_lane/cts.done: $(BUILD)/c2c_lane/cts.sha $(BUILD)/c2c_lane/place.done
	rm -f $(LANE_RESULTS)/[456]_* $(BUILD)/c2c_lane/grt.done $(BUILD)/c2c_lane/route.done
	$(call flow,c2c_lane,cts)
	touch $@

cts-lane: $(BUILD)/c2c_lane/cts.done

$(BUILD)/c2c_lane/grt.sha: $(BUILD)/c2c_lane/cts.done FORCE
	$(call stamp,$(LANE_RESULTS)/4_cts.odb $(LANE_STAGE_FLOW) $(wildcard flow/scripts/c2c_lane_grt*.tcl),)

$(BUILD)/c2c_lane/grt.done: $(BUILD)/c2c_lane/grt.sha $(BUILD)/c2c_lane/cts.done
	rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_* $(BUILD)/c2c_lane/route.done
	$(call flow,c2c_lane,grt)
	python3 flow/scripts/congestion_map.py --guides $(LANE_RESULTS)/route.guide \
	  --output $(BUILD)/c2c_lane/c2c_lane_congestion.png
	touch $@

grt-lane: $(BUILD)/c2c_lane/grt.done

$(BUILD)/c2c_lane/route.sha: $(BUILD)/c2c_lane/grt.done FORCE
	$(call stamp,$(LANE_RESULTS)/5_1_grt.odb $(LANE_STAGE_FLOW) $(wildcard flow/scripts/c2c_lane_route*.tcl),)

$(BUILD)/c2c_lane/route.done: $(BUILD)/c2c_lane/route.sha $(BUILD)/c2c_lane/grt.done
	rm -f $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route* $(LANE_RESULTS)/6_*
	$(call flow,c2c_lane,route)
	touch $@

route-lane: $(BUILD)/c2c_lane/route.done

$(BUILD)/c2c_lane/final/6_final.gds: $(BUILD)/c2c_lane/route.done
	rm -f $(LANE_RESULTS)/6_*
	$(call flow,c2c_lane,finish)
	mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds $(@D)/
	$(call lane_picture,6_final,$(BUILD)/c2c_lane/c2c_lane_final.png)

gds-lane: $(BUILD)/c2c_lane/final/6_final.gds

# Each grade's sign-off judges the same layout under its own limits.
.PHONY: signoff-lane-1100 signoff-lane-1000 signoff-top-1100 signoff-top-1000
signoff-lane: signoff-lane-1100 signoff-lane-1000

signoff-lane-1100: gds-lane vectors
	$(SIGNOFF) run signoff/c2c_lane_1100.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-lane-1000: gds-lane vectors
	$(SIGNOFF) run signoff/c2c_lane.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# TOP SYNTHESIS
# The lanes are hardened blocks, timed by the placed lane's slow view.
TOP_KEEP := trk_* ring_* rst_sync c2c_sync
TOP_MACRO_LIBS := $(SRAM_256_LIB) $(SRAM_128_LIB) $(BUILD)/c2c_lane/views/c2c_lane_slow.lib
TOP_MACRO_LEFS := $(SRAM_256_LEF) $(SRAM_128_LEF) $(BUILD)/c2c_lane/views/c2c_lane.lef

$(BUILD)/susak_c2c/synth/inputs.sha: $(BUILD)/c2c_lane/views/c2c_lane.lef FORCE
	$(call stamp,$(RTL_SOURCES) constraints/susak_c2c.sdc tools/synth.tcl tools/tools.mk $(TOP_MACRO_LIBS),$(TOP_KEEP) $(GRADE_PERIOD))

$(BUILD)/susak_c2c/synth/susak_c2c.v: $(BUILD)/susak_c2c/synth/inputs.sha
	$(call synthesize,susak_c2c,$(RTL_SOURCES),constraints/susak_c2c.sdc,$@,c2c_lane,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_KEEP))

synth-top: $(BUILD)/susak_c2c/synth/susak_c2c.v

# TOP PLACEMENT
$(BUILD)/susak_c2c/place.sha: $(BUILD)/susak_c2c/synth/susak_c2c.v FORCE
	$(call stamp,$< constraints/susak_c2c.sdc $(TOP_FLOW) $(BUILD)/c2c_lane/views/*,$(GRADE_PERIOD))

$(BUILD)/susak_c2c/place.done: $(BUILD)/susak_c2c/place.sha
	$(call flow_start,susak_c2c)
	$(call flow_script,susak_c2c,susak_c2c_outline.tcl)
	$(call flow,susak_c2c,place)
	$(call flow_script,susak_c2c,export_place.tcl)
	$(call picture,susak_c2c,$(BUILD)/susak_c2c/susak_c2c_place.png)
	touch $@

place-top: $(BUILD)/susak_c2c/place.done

# TOP CLOCK TREE TO GDS
# Stamped like the lane's stages. The lanes' final GDS is merged into the
# top's, and the routed lanes' views time it.
include tools/layout.mk
TOP_RESULTS = $(call flow_results,susak_c2c)
TOP_STAGE_FLOW := flow/asap7.mk tools/tools.mk flow/susak_c2c/config.mk constraints/susak_c2c.sdc
top_picture = $(call flow_script,susak_c2c,save_image.tcl,IMAGE_STAGE=$(1) IMAGE_FILE=$(abspath $(2)) $(3) OPENROAD_EXE=$(OPENROAD))
LANE_GDS ?= $(BUILD)/c2c_lane/final/6_final.gds

$(BUILD)/susak_c2c/cts.sha: $(BUILD)/susak_c2c/place.done FORCE
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_STAGE_FLOW) tools/layout.mk flow/scripts/post_cts.tcl \
	  flow/scripts/susak_c2c_pre_cts.tcl flow/scripts/susak_c2c_post_cts.tcl flow/scripts/susak_c2c_clock.tcl,)

$(BUILD)/susak_c2c/cts.done: $(BUILD)/susak_c2c/cts.sha $(BUILD)/susak_c2c/place.done
	rm -f $(TOP_RESULTS)/[456]_* $(BUILD)/susak_c2c/grt.done $(BUILD)/susak_c2c/route.done
	$(call flow,susak_c2c,cts $(TOP_CTS_TOOL_VARS))
	touch $@

cts-top: $(BUILD)/susak_c2c/cts.done

$(BUILD)/susak_c2c/grt.sha: $(BUILD)/susak_c2c/cts.done FORCE
	$(call stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_STAGE_FLOW) flow/scripts/susak_c2c_clock.tcl \
	  $(wildcard flow/scripts/susak_c2c_grt*.tcl),)

$(BUILD)/susak_c2c/grt.done: $(BUILD)/susak_c2c/grt.sha $(BUILD)/susak_c2c/cts.done
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(BUILD)/susak_c2c/route.done
	$(call flow,susak_c2c,grt)
	touch $@

grt-top: $(BUILD)/susak_c2c/grt.done

$(BUILD)/susak_c2c/route.sha: $(BUILD)/susak_c2c/grt.done FORCE
	$(call stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_STAGE_FLOW),)

$(BUILD)/susak_c2c/route.done: $(BUILD)/susak_c2c/route.sha $(BUILD)/susak_c2c/grt.done
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(call flow,susak_c2c,route)
	touch $@

route-top: $(BUILD)/susak_c2c/route.done

$(BUILD)/susak_c2c/final/6_final.gds: $(BUILD)/susak_c2c/route.done $(LANE_GDS)
	rm -f $(TOP_RESULTS)/6_*
	$(call flow,susak_c2c,finish LANE_GDS=$(abspath $(LANE_GDS)))
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(@D)/

gds-top: $(BUILD)/susak_c2c/final/6_final.gds

# FLAT TIMING
# Both levels' final netlists and parasitics, one session for each mode and
# corner. The lanes' come with their views.
FLAT_DIR := $(BUILD)/susak_c2c/flat
FLAT_VARS = FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  FLAT_LANE_NETLIST=$(BUILD)/c2c_lane/views/c2c_lane.v FLAT_LANE_SPEF=$(BUILD)/c2c_lane/views/c2c_lane.spef \
  FLAT_REPORT_DIR=$(FLAT_DIR) FLOW_HOME=$(FLOW_HOME)
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

$(FLAT_DIR)/%.done: $(BUILD)/susak_c2c/final/6_final.gds scripts/flat_timing.tcl constraints/susak_c2c.sdc
	mkdir -p $(@D)
	rm -f $@
	env $(FLAT_VARS) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1
	touch $@

flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .done,$(FLAT_RUNS)))
	cat $(FLAT_DIR)/*/summary.txt

# The same layout at the 1.0 GHz grade's period
FLAT_1000_DIR := $(BUILD)/susak_c2c/flat_1000

$(FLAT_1000_DIR)/%.done: $(BUILD)/susak_c2c/final/6_final.gds scripts/flat_timing.tcl constraints/susak_c2c.sdc
	mkdir -p $(@D)
	rm -f $@
	env $(FLAT_VARS) FLAT_REPORT_DIR=$(FLAT_1000_DIR) C2C_FUNC_PERIOD=1000 FLAT_MODE=$(word 1,$(subst _, ,$*)) \
	  FLAT_CORNER=$(word 2,$(subst _, ,$*)) sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_1000_DIR)/$*.log 2>&1
	touch $@

.PHONY: flat-timing-1000
flat-timing-1000: $(addprefix $(FLAT_1000_DIR)/,$(addsuffix .done,$(FLAT_RUNS)))
	cat $(FLAT_1000_DIR)/*/summary.txt

pictures-top: $(BUILD)/susak_c2c/final/6_final.gds
	$(call top_picture,6_final,$(BUILD)/susak_c2c/susak_c2c_final.png)

# Maps of the spare groups and their reach, over the placed lane and the
# routed top
.PHONY: pictures-spares
spare_distance = $(shell sed -n 's/^export SPARE_DISTANCE = //p' flow/$(1)/config.mk)
SPARE_MAP = python3 flow/scripts/spare_map.py $(foreach lef,$(FLOORPLAN_LEFS) $(SRAM_256_LEF) $(SRAM_128_LEF),--lef $(lef))

pictures-spares: $(BUILD)/c2c_lane/place.done $(BUILD)/susak_c2c/final/6_final.gds
	$(SPARE_MAP) --def $(LANE_RESULTS)/3_place.def --distance $(call spare_distance,c2c_lane) --scale 8 \
	  --output $(BUILD)/c2c_lane/c2c_lane_spares.png
	$(SPARE_MAP) --lef $(LANE_VIEW_LEF) --def $(BUILD)/susak_c2c/final/6_final.def \
	  --distance $(call spare_distance,susak_c2c) --scale 4 --output $(BUILD)/susak_c2c/susak_c2c_spares.png

signoff-top: signoff-top-1100 signoff-top-1000

signoff-top-1100: gds-top vectors
	$(SIGNOFF) run signoff/susak_c2c_1100.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top-1000: gds-top vectors
	$(SIGNOFF) run signoff/susak_c2c.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/c2c_lane $(BUILD)/susak_c2c

include mk/formal.mk
include mk/gates_formal.mk
include mk/survivors.mk
include mk/gates.mk
include mk/power.mk
include mk/base.mk
