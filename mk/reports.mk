# TIMING REPORTS
# Clock insertion, hold buffer classes and risk paths of the routed design,
# each from flat sessions of both levels that read the final netlists and
# parasitics as they stand. None of them starts a layout stage. The sessions
# run two at a time with two threads each.
.PHONY: clock-report hold-classes risk-paths budget-report test-clock-report test-budget-report \
  test-clock-gates test-hold-classes test-risk-gates

# This file is read before the Makefile sets the build folder.
BUILD ?= build
REPORT_DIR := $(BUILD)/susak_c2c/reports
REPORT_DEF = $(BUILD)/susak_c2c/final/6_final.def
REPORT_LANE_DEF = $(BUILD)/c2c_lane/final/6_final.def
REPORT_SESSIONS := func_slow func_fast shift_slow shift_fast
report_mode = $(word 1,$(subst _, ,$(1)))
report_corner = $(word 2,$(subst _, ,$(1)))
report_sta = sta -no_splash -threads 2 -exit scripts/$(1).tcl

# CLOCK REPORT
CLOCK_TABLES := $(addprefix $(REPORT_DIR)/clock/,$(addsuffix .tsv,$(REPORT_SESSIONS)))

$(REPORT_DIR)/clock/%.tsv: FORCE
	mkdir -p $(@D)
	rm -f $@
	env $(FLAT_VARS) FLAT_MODE=$(call report_mode,$*) FLAT_CORNER=$(call report_corner,$*) REPORT_FILE=$@ \
	  $(call report_sta,clock_report) > $(@D)/$*.log 2>&1

clock-report: flat-timing
	$(MAKE) --no-print-directory -j2 $(CLOCK_TABLES)
	python3 scripts/clock_report.py --dir $(REPORT_DIR)/clock --output $(REPORT_DIR)/clock_report.txt \
	  --lane-sdc constraints/c2c_lane.sdc \
	  --generator "make clock-report (scripts/clock_report.tcl, scripts/clock_report.py)"

# A top netlist without lane 3 must fail the report, which shows that an
# empty group is caught, and so must the routed sessions held to a lane
# latency 30 ps off the one its constraints state, and the FF session without
# the core domain's spare flops, whose lead the report then cannot give.
CLOCK_CASE := $(REPORT_DIR)/clock_case

test-clock-report:
	mkdir -p $(CLOCK_CASE)
	awk '/^ c2c_lane u_lane3 /{skip = 1} !skip{print} skip && /\);$$/{skip = 0}' $(TOP_RESULTS)/6_final.v \
	  > $(CLOCK_CASE)/susak_c2c.v
	! grep -q 'c2c_lane u_lane3 ' $(CLOCK_CASE)/susak_c2c.v
	env $(FLAT_VARS) FLAT_TOP_NETLIST=$(CLOCK_CASE)/susak_c2c.v FLAT_MODE=func FLAT_CORNER=slow \
	  REPORT_FILE=$(CLOCK_CASE)/func_slow.tsv $(call report_sta,clock_report) > $(CLOCK_CASE)/func_slow.log 2>&1
	! python3 scripts/clock_report.py --dir $(CLOCK_CASE) --sessions func_slow --output $(CLOCK_CASE)/clock_report.txt \
	  --lane-sdc constraints/c2c_lane.sdc --generator "make test-clock-report" > $(CLOCK_CASE)/report.log 2>&1
	grep -F -x -f tests/cases/clock_report/expected.txt $(CLOCK_CASE)/report.log \
	  | diff - tests/cases/clock_report/expected.txt
	awk '$$1 == "set_clock_latency" && $$2 == "-source" {$$3 += 30} {print}' constraints/c2c_lane.sdc > $(CLOCK_CASE)/c2c_lane.sdc
	! cmp -s constraints/c2c_lane.sdc $(CLOCK_CASE)/c2c_lane.sdc
	! python3 scripts/clock_report.py --dir $(REPORT_DIR)/clock --sessions func_slow --output $(CLOCK_CASE)/stated.txt \
	  --lane-sdc $(CLOCK_CASE)/c2c_lane.sdc --generator "make test-clock-report" > $(CLOCK_CASE)/stated.log 2>&1
	grep -c "the lane's constraints state" $(CLOCK_CASE)/stated.log | grep -qx 4
	mkdir -p $(CLOCK_CASE)/spares
	awk -F '\t' '!($$1 == "sink" && $$8 == "clk" && $$4 ~ /(^|\/)spare_[^\/]*\/CLK$$/)' $(REPORT_DIR)/clock/func_fast.tsv \
	  > $(CLOCK_CASE)/spares/func_fast.tsv
	! cmp -s $(REPORT_DIR)/clock/func_fast.tsv $(CLOCK_CASE)/spares/func_fast.tsv
	! python3 scripts/clock_report.py --dir $(CLOCK_CASE)/spares --sessions func_fast --output $(CLOCK_CASE)/spares.txt \
	  --lane-sdc constraints/c2c_lane.sdc --generator "make test-clock-report" > $(CLOCK_CASE)/spares.log 2>&1
	grep -F -x -f tests/cases/clock_report/spares_expected.txt $(CLOCK_CASE)/spares.log \
	  | diff - tests/cases/clock_report/spares_expected.txt

# The SS session's table with one bank gate's rows taken out and a value set
# gate renamed out of its class must fail the gate checks.
CLOCK_GATES_CASE := $(REPORT_DIR)/clock_gates_case

test-clock-gates: clock-report
	rm -rf $(CLOCK_GATES_CASE)
	mkdir -p $(CLOCK_GATES_CASE)
	awk -F '\t' '!($$1 ~ /^gate/ && $$4 == "u_lane2/u_linebuf/u_near_1.u_icg.g_cell.u_cell")' $(REPORT_DIR)/clock/func_slow.tsv \
	  | sed 's|u_lane1/u_coef/u_held_icg|u_lane1/u_coef/u_hold_icg|g' > $(CLOCK_GATES_CASE)/func_slow.tsv
	! python3 scripts/clock_report.py --dir $(CLOCK_GATES_CASE) --sessions func_slow --output $(CLOCK_GATES_CASE)/clock_report.txt \
	  --lane-sdc constraints/c2c_lane.sdc --generator "make test-clock-gates" > $(CLOCK_GATES_CASE)/report.log 2>&1
	grep -F -x -f tests/cases/clock_gates/expected.txt $(CLOCK_GATES_CASE)/report.log \
	  | diff - tests/cases/clock_gates/expected.txt

# HOLD BUFFER CLASSES
HOLD_TABLES := $(REPORT_DIR)/hold/buffers_func.tsv $(REPORT_DIR)/hold/buffers_shift.tsv

$(REPORT_DIR)/hold/buffers_%.tsv: FORCE
	mkdir -p $(@D)
	rm -f $@ $(@D)/buffers_lane_$*.tsv
	env $(FLAT_VARS) FLAT_MODE=$* FLAT_CORNER=fast REPORT_DIR=$(@D) \
	  $(call report_sta,hold_classes) > $(@D)/$*.log 2>&1

hold-classes: flat-timing
	$(MAKE) --no-print-directory -j2 $(HOLD_TABLES)
	python3 scripts/hold_classes.py --dir $(REPORT_DIR)/hold --def $(REPORT_DEF) --lane-def $(REPORT_LANE_DEF) \
	  --flow-config flow/susak_c2c/config.mk --output $(REPORT_DIR)/hold_classes.txt \
	  --generator "make hold-classes (scripts/hold_classes.tcl, scripts/hold_classes.py)"

# A lane DEF that lacks one of the lane's hold buffers must fail the report.
HOLD_CASE := $(REPORT_DIR)/hold_case

test-hold-classes: hold-classes
	rm -rf $(HOLD_CASE)
	mkdir -p $(HOLD_CASE)
	awk '!done && /^ *- [^ ]*hold[0-9]+ .*TIMING/ {done = 1; next} {print}' $(REPORT_LANE_DEF) > $(HOLD_CASE)/c2c_lane.def
	! cmp -s $(REPORT_LANE_DEF) $(HOLD_CASE)/c2c_lane.def
	! python3 scripts/hold_classes.py --dir $(REPORT_DIR)/hold --def $(REPORT_DEF) --lane-def $(HOLD_CASE)/c2c_lane.def \
	  --flow-config flow/susak_c2c/config.mk --output $(HOLD_CASE)/hold_classes.txt \
	  --generator "make test-hold-classes" > $(HOLD_CASE)/report.log 2>&1
	grep -F -f tests/cases/hold_classes/expected.txt $(HOLD_CASE)/report.log

# RISK PATHS
# Setup at SS and hold at FF, in func mode
RISK_PATHS := $(REPORT_DIR)/risk/func_slow.txt $(REPORT_DIR)/risk/func_fast.txt

$(REPORT_DIR)/risk/%.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	env $(FLAT_VARS) FLAT_MODE=$(call report_mode,$*) FLAT_CORNER=$(call report_corner,$*) REPORT_FILE=$@ \
	  $(call report_sta,risk_paths) > $(@D)/$*.log 2>&1

risk-paths: flat-timing
	$(MAKE) --no-print-directory -j2 $(RISK_PATHS)
	python3 scripts/risk_paths.py --setup $(REPORT_DIR)/risk/func_slow.txt --hold $(REPORT_DIR)/risk/func_fast.txt \
	  --output $(REPORT_DIR)/risk_paths.txt \
	  --generator "make risk-paths (scripts/risk_paths.tcl, scripts/risk_paths.py)"

# The FF session's paths with no write word gates, the top SRAM gates' check
# emptied and the gates taken out of one top SRAM input path's capture clock
# must fail the report.
RISK_CASE := $(REPORT_DIR)/risk_case

test-risk-gates: risk-paths
	rm -rf $(RISK_CASE)
	mkdir -p $(RISK_CASE)
	awk '/^@@ PATH / {block = $$3 " " $$4} \
	  /^@@ GATES lane_write / {print "@@ GATES lane_write 0"; next} \
	  block == "gate_enable top_sram" && /^@@ PATH / {print; print "no clock gates"; next} \
	  block == "gate_enable top_sram" && !/^@@ END/ {next} \
	  block == "sram_we_in top" && /u_icg\.g_cell\.u_cell\/GCLK/ {next} \
	  {print} /^@@ END/ {block = ""}' $(REPORT_DIR)/risk/func_fast.txt > $(RISK_CASE)/func_fast.txt
	! python3 scripts/risk_paths.py --setup $(REPORT_DIR)/risk/func_slow.txt --hold $(RISK_CASE)/func_fast.txt \
	  --output $(RISK_CASE)/risk_paths.txt --generator "make test-risk-gates" > $(RISK_CASE)/report.log 2>&1
	grep -F -x -f tests/cases/risk_gates/expected.txt $(RISK_CASE)/report.log \
	  | diff - tests/cases/risk_gates/expected.txt

# PORT BUDGETS
# The worst setup and hold slack through each port group of the top and of
# the lanes, in both modes at SS and FF, at each grade's functional period
GRADE_PERIODS := 909 1000
BUDGET_TABLES := $(foreach period,$(GRADE_PERIODS),\
  $(addprefix $(REPORT_DIR)/budget_$(period)/,$(addsuffix .tsv,$(REPORT_SESSIONS))))

$(REPORT_DIR)/budget_%.tsv: FORCE
	mkdir -p $(@D)
	rm -f $@
	env $(FLAT_VARS) C2C_FUNC_PERIOD=$(subst budget_,,$(notdir $(@D))) FLAT_MODE=$(call report_mode,$(notdir $*)) \
	  FLAT_CORNER=$(call report_corner,$(notdir $*)) REPORT_FILE=$@ $(call report_sta,budget_report) > $(basename $@).log 2>&1

budget-report: flat-timing
	$(MAKE) --no-print-directory -j2 $(BUDGET_TABLES)
	rm -f $(REPORT_DIR)/budget_report.txt
	for period in $(GRADE_PERIODS); do \
	  python3 scripts/budget_report.py --dir $(REPORT_DIR)/budget_$$period --output $(REPORT_DIR)/budget_$$period.txt \
	    --generator "make budget-report (scripts/budget_report.tcl, scripts/budget_report.py)" > /dev/null || exit 1; \
	done
	{ echo "1.1 GHz grade, clk at 909 ps in func mode"; echo; cat $(REPORT_DIR)/budget_909.txt; echo; \
	  echo "1.0 GHz grade, clk at 1000 ps in func mode"; echo; cat $(REPORT_DIR)/budget_1000.txt; } \
	  > $(REPORT_DIR)/budget_report.txt
	cat $(REPORT_DIR)/budget_report.txt

# A session without its table must fail the report.
test-budget-report:
	rm -rf $(REPORT_DIR)/budget_case
	mkdir -p $(REPORT_DIR)/budget_case
	printf 'level\tgroup\tcheck\tpins\tslack_ps\ntop\tpix\tsetup\t117\tnone\n' > $(REPORT_DIR)/budget_case/func_slow.tsv
	! python3 scripts/budget_report.py --dir $(REPORT_DIR)/budget_case --output $(REPORT_DIR)/budget_case/report.txt \
	  --generator "make test-budget-report" 2> $(REPORT_DIR)/budget_case/report.log
	grep -F 'budget report: func_slow: no path through top pix (setup)' $(REPORT_DIR)/budget_case/report.log
