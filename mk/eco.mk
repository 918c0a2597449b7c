# ECO 2
# Release 1.4 stays as it is, so that make rebuilds its databases. The ECO's
# RTL, bench and model changes are patches in eco/, applied here to copies
# in the build folder, which the ECO levels and their checks read. The
# change itself is made in metal and vias on the rebuilt, routed top.
.PHONY: eco-src eco-synth eco eco-base

ECO_DIR := $(BUILD)/eco2
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/* model/*.py model/tests/*.py))

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED),)

$(ECO_SRC)/patched.done: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__ $(ECO_SRC)/model/tests/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched.done

# PATCHED SYNTHESIS
# The patched RTL synthesized exactly as the top was. Its netlist is the
# reference that equivalence holds the ECO'd layout to.
ECO_RTL_SOURCES = $(ECO_SRC)/$(RTL_PACKAGE) $(sort $(filter-out $(ECO_SRC)/$(RTL_PACKAGE),$(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_NETLIST := $(ECO_DIR)/synth/susak_c2c.v

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/patched.done $(BUILD)/c2c_lane/views/c2c_lane.lef FORCE
	$(call stamp,$(ECO_RTL_SOURCES) constraints/susak_c2c.sdc tools/synth.tcl tools/tools.mk $(TOP_MACRO_LIBS),$(TOP_KEEP) $(GRADE_PERIOD))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha
	$(call synthesize,susak_c2c,$(ECO_RTL_SOURCES),constraints/susak_c2c.sdc,$@,c2c_lane,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_KEEP))

eco-synth: $(ECO_NETLIST)

# BASE CHECK
# The ECO edits metal only, so the rebuilt release 1.4 must equal the
# released base layers before it starts.
$(ECO_DIR)/base.ok: $(BASE_LAYOUTS)
	rm -f $@
	$(MAKE) --no-print-directory check-base
	mkdir -p $(@D)
	touch $@

eco-base: $(ECO_DIR)/base.ok

# ECO ON THE ROUTED TOP
# A flow variant of the top: the routed database of the rebuilt release is
# its start, the ECO script writes its final database, and the flow's last
# stages report, extract and stream it as they did release 1.4's top.
ECO_VARIANT := eco2
ECO_RESULTS = $(BUILD)/susak_c2c/orfs/results/asap7/susak_c2c/$(ECO_VARIANT)
ECO_SPARE_LIST = $(BUILD)/susak_c2c/orfs/reports/asap7/susak_c2c/base/spare_cells.txt

$(ECO_DIR)/eco.sha: $(ECO_DIR)/base.ok FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(ECO_SPARE_LIST) flow/scripts/eco_spares.tcl $(TOP_STAGE_FLOW),)

$(ECO_DIR)/final/6_final.gds: $(ECO_DIR)/eco.sha $(LANE_GDS)
	rm -rf $(ECO_RESULTS) $(@D)
	mkdir -p $(ECO_RESULTS) $(@D)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_start.spef
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call flow_script,susak_c2c,eco_spares.tcl,FLOW_VARIANT=$(ECO_VARIANT) \
	  ECO_SPARES=$(abspath $(ECO_SPARE_LIST)) ECO_REPORT=$(abspath $(ECO_DIR)/eco_report.txt) \
	  ECO_CONE_SLACK=$(abspath $(ECO_DIR)/cone_slack.txt))
	$(call flow,susak_c2c,do-6_report do-gds FLOW_VARIANT=$(ECO_VARIANT) LANE_GDS=$(abspath $(LANE_GDS)))
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	python3 scripts/eco_nets.py --start $(BUILD)/susak_c2c/final/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --report $(ECO_DIR)/eco_report.txt
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(@D)/

eco: $(ECO_DIR)/final/6_final.gds

# FROZEN TABLE
# The bound on the nets rerouted follows from the ECO's report. make
# eco-frozen writes the table, and check-eco-frozen holds the committed file
# to the build.
ECO_FROZEN := signoff/eco2_frozen.toml
eco_frozen = python3 scripts/eco_frozen.py --report $(ECO_DIR)/eco_report.txt \
  --start $(BUILD)/susak_c2c/final/6_final.def --output $(1)

.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO_DIR)/final/6_final.gds
	$(call eco_frozen,$(ECO_FROZEN))

check-eco-frozen: $(ECO_DIR)/final/6_final.gds
	$(call eco_frozen,$(ECO_DIR)/eco2_frozen.toml)
	diff $(ECO_FROZEN) $(ECO_DIR)/eco2_frozen.toml

# The case has the new flops 28 ps late and must fail.
.PHONY: test-eco-clock
test-eco-clock:
	! python3 scripts/eco_clock.py --before tests/cases/eco_clock/before --after tests/cases/eco_clock/after \
	  --def tests/cases/eco_clock/eco.def --report tests/cases/eco_clock/report.txt > $(BUILD)/eco_clock_case.log
	grep '^FAIL' $(BUILD)/eco_clock_case.log | diff - tests/cases/eco_clock/expected.txt

# HAND-OFF VIEWS
# The ECO'd top replaces release 1.4's as the hand-off. Its views are written
# as release 1.4's were, from its own flow variant, and read back against
# release 1.0's abstract.
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_VARS = FLOW_VARIANT=$(ECO_VARIANT) VIEW_STAGE=6_final VIEW_DIR=$(abspath $(ECO_VIEW_DIR))
ECO_MODE_SDCS = $(foreach grade,1000 1100,$(foreach mode,func shift,$(ECO_VIEW_DIR)/susak_c2c_$(mode)_$(grade).sdc))

$(ECO_DIR)/views.sha: $(ECO_DIR)/final/6_final.gds FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.odb $< constraints/susak_c2c.sdc $(GRADE_SDCS) \
	  flow/scripts/write_views.tcl flow/scripts/write_parasitics.tcl flow/scripts/write_mode_sdc.tcl $(TOP_VIEW_LIBS),6_final)

$(ECO_DIR)/views.done: $(ECO_DIR)/views.sha
	rm -f $@
	mkdir -p $(ECO_VIEW_DIR)
	$(call flow_script,susak_c2c,write_parasitics.tcl,$(ECO_VIEW_VARS))
	$(call flow_script,susak_c2c,write_mode_sdc.tcl,$(ECO_VIEW_VARS) VIEW_GRADE=1000 VIEW_MODE=func)
	$(call flow_script,susak_c2c,write_mode_sdc.tcl,$(ECO_VIEW_VARS) VIEW_GRADE=1000 VIEW_MODE=shift)
	$(call flow_script,susak_c2c,write_mode_sdc.tcl,$(ECO_VIEW_VARS) VIEW_GRADE=1100 VIEW_MODE=func)
	$(call flow_script,susak_c2c,write_mode_sdc.tcl,$(ECO_VIEW_VARS) VIEW_GRADE=1100 VIEW_MODE=shift)
	$(call flow_script,susak_c2c,write_views.tcl,CORNERS=slow $(ECO_VIEW_VARS) VIEW_SPEF=$(abspath $(ECO_VIEW_DIR))/susak_c2c.spef)
	$(call flow_script,susak_c2c,write_views.tcl,CORNERS=fast $(ECO_VIEW_VARS) VIEW_SPEF=$(abspath $(ECO_VIEW_DIR))/susak_c2c.spef)
	$(call flow_script,susak_c2c,write_views.tcl,CORNERS=typical $(ECO_VIEW_VARS) VIEW_SPEF=$(abspath $(ECO_VIEW_DIR))/susak_c2c.spef)
	cp $(ECO_DIR)/final/6_final.gds $(ECO_VIEW_DIR)/susak_c2c.gds
	touch $@

# The abstract must be release 1.4's byte for byte, since a metal-only change
# below M8 moves no pin, outline or strap.
.PHONY: eco-views
eco-views: views-lane views-top $(ECO_DIR)/views.done
	@$(call check_sdc,$(ECO_VIEW_DIR)/susak_c2c.sdc)
	@$(foreach sdc,$(ECO_MODE_SDCS),$(call check_sdc,$(sdc));)
	@$(call check_abstract,$(ECO_VIEW_DIR)/susak_c2c.lef,$(ECO_VIEW_DIR)/susak_c2c.v,$(ECO_DIR)/final/6_final.def,$(LANE_VIEW_LEF),$(ECO_DIR)/check_abstract.log,$(ABSTRACT_REFERENCE))
	cmp $(TOP_VIEW_DIR)/susak_c2c.lef $(ECO_VIEW_DIR)/susak_c2c.lef

views: eco-views

# OWN CHECKS ON THE ECO'D TOP
# Release 1.4's own checks run again on the ECO's results and the patched
# RTL and bench. Release 1.4's GDS is held old (-o), so that make never
# remakes it under these names.
ECO_CHECK_VARS = TOP_RESULTS=$(ECO_RESULTS) TOP_VARIANT=$(ECO_VARIANT) CHECKS=$(ECO_DIR)/checks \
  FLAT_DIR=$(ECO_DIR)/flat FLAT_1000_DIR=$(ECO_DIR)/flat_1000 REPORT_DIR=$(ECO_DIR)/reports \
  REPORT_DEF=$(ECO_DIR)/final/6_final.def BENCH_DESIGN=designs/susak_c2c_eco2.json \
  PROBES_FILE=$(ECO_SRC)/tb/c2c_tb_probes.sv
eco_check = $(MAKE) --no-print-directory -o $(BUILD)/susak_c2c/final/6_final.gds -o vectors $(ECO_CHECK_VARS) $(1)

.PHONY: eco-flat-timing eco-own-checks eco-reports eco-paths
eco-flat-timing: $(ECO_DIR)/final/6_final.gds
	rm -rf $(ECO_DIR)/flat $(ECO_DIR)/flat_1000
	$(call eco_check,-j 4 flat-timing flat-timing-1000)

eco-own-checks: eco-flat-timing check-eco-frozen eco-src
	@status=0; \
	$(call eco_check,scan-top) || status=1; \
	$(MAKE) --no-print-directory check-cells-eco || status=1; \
	$(call eco_check,xcheck) || status=1; \
	$(call eco_check,bench-probes) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-eco || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	exit $$status

eco-reports: eco-flat-timing
	$(call eco_check,reports)

# PATHS THROUGH THE PATCH
# Setup at SS and hold at FF through every net that the ECO made, at both
# grades, from the flat sessions of both levels.
ECO_PATHS := $(foreach grade,909 1000,$(foreach corner,slow fast,$(ECO_DIR)/paths/$(corner)_$(grade).txt))

$(ECO_DIR)/paths/%.txt: $(ECO_DIR)/final/6_final.gds scripts/eco_paths.tcl
	mkdir -p $(@D)
	env $(FLAT_VARS) FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
	  FLAT_MODE=func FLAT_CORNER=$(word 1,$(subst _, ,$*)) C2C_FUNC_PERIOD=$(word 2,$(subst _, ,$*)) \
	  ECO_PATHS_FILE=$@ sta -no_splash -threads 2 -exit scripts/eco_paths.tcl > $(@D)/$*.log 2>&1

eco-paths: $(ECO_PATHS)
	grep -h '^ECO paths' $(ECO_PATHS)

# SIGN-OFF OF THE ECO'D TOP
# One layout, judged at each grade after release 1.4's levels, whose lanes'
# runs give each top its lanes' power and verdict.
.PHONY: signoff-eco signoff-eco-1100 signoff-eco-1000
signoff-eco: signoff-eco-1100 signoff-eco-1000

signoff-eco-1100: eco eco-synth check-eco-frozen eco-src vectors
	$(SIGNOFF) run signoff/susak_c2c_1100_eco2.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-eco-1000: eco eco-synth check-eco-frozen eco-src vectors
	$(SIGNOFF) run signoff/susak_c2c_eco2.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# PICTURE
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final/6_final.gds
	$(call top_picture,6_final,$(ECO_DIR)/susak_c2c_eco2_final.png,FLOW_VARIANT=$(ECO_VARIANT))

-include mk/eco_checks.mk
include mk/eco_bench.mk

# The small case must count its one moved neighbour, and each damaged input
# must fail with its own message: a DEF cut inside its nets, a net that the
# ECO lost, and a report whose counts disagree with its lists.
ECO_FROZEN_CASE = $(BUILD)/eco_frozen_case
ECO_CASES_DIR := tests/cases/eco_frozen

.PHONY: test-eco-frozen
test-eco-frozen:
	rm -rf $(ECO_FROZEN_CASE)
	mkdir -p $(ECO_FROZEN_CASE)
	cp $(ECO_CASES_DIR)/report.txt $(ECO_FROZEN_CASE)/report.txt
	python3 scripts/eco_nets.py --start $(ECO_CASES_DIR)/start.def --eco $(ECO_CASES_DIR)/eco.def \
	  --report $(ECO_FROZEN_CASE)/report.txt
	python3 scripts/eco_frozen.py --report $(ECO_FROZEN_CASE)/report.txt --start $(ECO_CASES_DIR)/start.def \
	  --output $(ECO_FROZEN_CASE)/frozen.toml
	grep -x 'max = 3' $(ECO_FROZEN_CASE)/frozen.toml
	grep -x 'rerouted b' $(ECO_FROZEN_CASE)/report.txt

	sed '/^END NETS/,$$d' $(ECO_CASES_DIR)/eco.def > $(ECO_FROZEN_CASE)/cut.def
	! python3 scripts/eco_nets.py --start $(ECO_CASES_DIR)/start.def --eco $(ECO_FROZEN_CASE)/cut.def \
	  --report $(ECO_FROZEN_CASE)/report.txt 2> $(ECO_FROZEN_CASE)/cut.log
	grep -q 'no complete NETS section' $(ECO_FROZEN_CASE)/cut.log
	sed '/^    - a /,/;$$/d' $(ECO_CASES_DIR)/eco.def > $(ECO_FROZEN_CASE)/lost.def
	! python3 scripts/eco_nets.py --start $(ECO_CASES_DIR)/start.def --eco $(ECO_FROZEN_CASE)/lost.def \
	  --report $(ECO_FROZEN_CASE)/report.txt 2> $(ECO_FROZEN_CASE)/lost.log
	grep -q 'nets of the start are gone' $(ECO_FROZEN_CASE)/lost.log
	grep -v '^net eco2_b' $(ECO_FROZEN_CASE)/report.txt > $(ECO_FROZEN_CASE)/short.txt
	! python3 scripts/eco_frozen.py --report $(ECO_FROZEN_CASE)/short.txt --start $(ECO_CASES_DIR)/start.def \
	  --output $(ECO_FROZEN_CASE)/short.toml 2> $(ECO_FROZEN_CASE)/short.log
	grep -q 'the counts disagree' $(ECO_FROZEN_CASE)/short.log
