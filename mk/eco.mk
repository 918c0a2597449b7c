# ECO 1
# The frozen design stays as release 1.1 left it. The ECO's RTL, bench and
# model changes are patches in eco/, applied here to copies in the build
# folder, which the ECO levels and their checks read.
.PHONY: eco-src

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/* model/*.py))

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
# The patched RTL is synthesized exactly as the frozen top was. Its netlist is
# the reference of the ECO'd layout, and the source of the cones that the ECO
# copies into the routed database.
ECO_RTL_SOURCES = $(ECO_SRC)/$(RTL_PACKAGE) $(sort $(filter-out $(ECO_SRC)/$(RTL_PACKAGE),$(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_NETLIST := $(ECO_DIR)/synth/susak_c2c.v

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/patched.done $(BUILD)/c2c_lane/views/c2c_lane.lef FORCE
	$(call stamp,$(ECO_RTL_SOURCES) constraints/susak_c2c.sdc tools/synth.tcl tools/tools.mk $(TOP_MACRO_LIBS),$(TOP_KEEP) $(GRADE_PERIOD))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha
	$(call synthesize,susak_c2c,$(ECO_RTL_SOURCES),constraints/susak_c2c.sdc,$@,c2c_lane,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_KEEP))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# CONES
# The fan-in cones of the registers whose next state differs, read from the
# patched netlist.
ECO_REGISTERS ?= eco/changed_registers.txt
ECO_LEFS := $(FLOORPLAN_LEFS) $(TOP_MACRO_LEFS)

$(ECO_DIR)/cones.txt: $(ECO_NETLIST) $(ECO_REGISTERS) flow/scripts/eco_cones.tcl
	env ECO_LEFS='$(ECO_LEFS)' ECO_NETLIST=$(ECO_NETLIST) ECO_REGISTERS=$(ECO_REGISTERS) ECO_CONES=$@.new \
	  DESIGN_NAME=susak_c2c $(PNR) -exit -no_init -threads $(BUILD_THREADS) flow/scripts/eco_cones.tcl > $(ECO_DIR)/cones.log 2>&1
	mv $@.new $@
	grep '^ECO cones' $(ECO_DIR)/cones.log

# ECO ON THE ROUTED TOP
# A flow variant of the top: the routed database of the frozen build is its
# start, the ECO script writes its filled database, and the flow's last
# stages report, extract and stream it as they did the frozen top.
ECO_VARIANT := eco1
ECO_RESULTS = $(BUILD)/susak_c2c/orfs/results/asap7/susak_c2c/$(ECO_VARIANT)

$(ECO_DIR)/eco.sha: $(ECO_DIR)/cones.txt $(BUILD)/susak_c2c/final/6_final.gds FORCE
	$(call stamp,$(ECO_DIR)/cones.txt $(TOP_RESULTS)/6_final.odb flow/scripts/eco_apply.tcl $(TOP_STAGE_FLOW),)

$(ECO_DIR)/final/6_final.gds: $(ECO_DIR)/eco.sha $(LANE_GDS)
	rm -rf $(ECO_RESULTS) $(@D)
	mkdir -p $(ECO_RESULTS) $(@D)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call flow_script,susak_c2c,eco_apply.tcl,FLOW_VARIANT=$(ECO_VARIANT) \
	  ECO_CONES=$(abspath $(ECO_DIR)/cones.txt) ECO_REPORT=$(abspath $(ECO_DIR)/eco_report.txt))
	$(call flow,susak_c2c,do-6_report do-gds FLOW_VARIANT=$(ECO_VARIANT) LANE_GDS=$(abspath $(LANE_GDS)))
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(@D)/

.PHONY: eco
eco: $(ECO_DIR)/final/6_final.gds

# FROZEN TABLE
# The [frozen] exceptions and the size goal follow from the ECO's report.
# make eco-frozen writes them, and check-eco-frozen holds the committed file
# to the build.
ECO_FROZEN := signoff/eco1_frozen.toml
eco_frozen = python3 scripts/eco_frozen.py --report $(ECO_DIR)/eco_report.txt \
  --start $(BUILD)/susak_c2c/final/6_final.def --output $(1)

.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO_DIR)/final/6_final.gds
	$(call eco_frozen,$(ECO_FROZEN))

check-eco-frozen: $(ECO_DIR)/final/6_final.gds
	$(call eco_frozen,$(ECO_DIR)/eco1_frozen.toml)
	diff $(ECO_FROZEN) $(ECO_DIR)/eco1_frozen.toml

# HAND-OFF VIEWS
# The ECO'd top replaces the frozen one as the hand-off. Its views are
# written as the frozen top's are, from its own flow variant, and read back
# against release 1.0's abstract.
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

.PHONY: eco-views
eco-views: views-lane $(ECO_DIR)/views.done
	@$(call check_sdc,$(ECO_VIEW_DIR)/susak_c2c.sdc)
	@$(foreach sdc,$(ECO_MODE_SDCS),$(call check_sdc,$(sdc));)
	@$(call check_abstract,$(ECO_VIEW_DIR)/susak_c2c.lef,$(ECO_VIEW_DIR)/susak_c2c.v,$(ECO_DIR)/final/6_final.def,$(LANE_VIEW_LEF),$(ECO_DIR)/check_abstract.log,$(ABSTRACT_REFERENCE))

views: eco-views

# OWN CHECKS ON THE ECO'D LAYOUT
# The frozen top's own checks run again on the ECO's results and the patched
# RTL and bench. The frozen top's GDS is held old (-o), so that make never
# remakes the frozen top under these names.
ECO_CHECK_VARS = TOP_RESULTS=$(ECO_RESULTS) TOP_VARIANT=$(ECO_VARIANT) CHECKS=$(ECO_DIR)/checks \
  FLAT_DIR=$(ECO_DIR)/flat FLAT_1000_DIR=$(ECO_DIR)/flat_1000 REPORT_DIR=$(ECO_DIR)/reports \
  REPORT_DEF=$(ECO_DIR)/final/6_final.def \
  BENCH_DESIGN=designs/susak_c2c_eco1.json PROBES_FILE=$(ECO_SRC)/tb/c2c_tb_probes.sv \
  PROBES_RUNS='$(PROBES_RUNS) tstat_wrap'
eco_check = $(MAKE) --no-print-directory -o $(BUILD)/susak_c2c/final/6_final.gds -o vectors -o eco-vectors \
  $(ECO_CHECK_VARS) $(1)

.PHONY: eco-flat-timing eco-own-checks eco-reports
eco-flat-timing: $(ECO_DIR)/final/6_final.gds
	rm -rf $(ECO_DIR)/flat $(ECO_DIR)/flat_1000
	$(call eco_check,-j 4 flat-timing flat-timing-1000)

eco-own-checks: eco-flat-timing check-eco-frozen eco-vectors
	@status=0; \
	$(call eco_check,scan-top) || status=1; \
	$(call eco_check,check-cells) || status=1; \
	$(call eco_check,xcheck) || status=1; \
	$(call eco_check,bench-probes) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-formal || status=1; \
	exit $$status

eco-reports: eco-flat-timing
	$(call eco_check,reports)

# SIGN-OFF OF THE ECO'D TOP
# One layout, judged at each grade. The lanes' runs come first, since each
# level takes its lanes' power and verdict from them.
.PHONY: signoff-eco signoff-eco-1100 signoff-eco-1000
signoff-eco: signoff-eco-1100 signoff-eco-1000

signoff-eco-1100: eco check-eco-frozen eco-vectors
	$(SIGNOFF) run signoff/susak_c2c_1100_eco1.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-eco-1000: eco check-eco-frozen eco-vectors
	$(SIGNOFF) run signoff/susak_c2c_eco1.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# CLOCK OF THE NEW FLOPS
# Their leaf must clock them with the neighbouring band registers at SS and
# FF, and the report gives how far every other sink moved. The case has the
# new flops 28 ps late and must fail.
.PHONY: eco-clock test-eco-clock

eco-clock: eco-reports clock-report
	python3 scripts/eco_clock.py --before $(REPORT_DIR)/clock --after $(ECO_DIR)/reports/clock \
	  --def $(ECO_DIR)/final/6_final.def --report $(ECO_DIR)/eco_report.txt

test-eco-clock:
	! python3 scripts/eco_clock.py --before tests/cases/eco_clock/before --after tests/cases/eco_clock/after \
	  --def tests/cases/eco_clock/eco.def --report tests/cases/eco_clock/report.txt > $(BUILD)/eco_clock_case.log
	grep '^FAIL' $(BUILD)/eco_clock_case.log | diff - tests/cases/eco_clock/expected.txt

# VIEW CHANGES
# The largest changes between the frozen top's timing views and the ECO'd
# top's, corner by corner, for the integration notes.
.PHONY: eco-view-changes
eco-view-changes: views
	@for corner in slow fast typical; do \
	  python3 scripts/lib_compare.py --before $(TOP_VIEW_DIR)/susak_c2c_$$corner.lib \
	    --after $(ECO_VIEW_DIR)/susak_c2c_$$corner.lib --show 6 || exit 1; \
	done

# PICTURE
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final/6_final.gds
	$(call top_picture,6_final,$(ECO_DIR)/susak_c2c_eco1_final.png,FLOW_VARIANT=$(ECO_VARIANT))
