# PERIOD WHAT-IF
# Failing endpoints of the routed design at another functional period, by
# class, with the parts of each class's worst path. Read after mk/reports.mk.
# The sessions take the databases in the build as they stand: there is no
# prerequisite on flat-timing, which stops make at a period the layout misses,
# and none on the layout, whose stamps would rebuild it at WHATIF_PERIOD.
.PHONY: period-whatif test-period-whatif

WHATIF_PERIOD ?= $(C2C_FUNC_PERIOD)
WHATIF_DIR := $(REPORT_DIR)/whatif
WHATIF_SESSIONS := $(addprefix $(WHATIF_DIR)/,$(addsuffix .txt,$(REPORT_SESSIONS)))

$(WHATIF_DIR)/%.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	env $(FLAT_VARS) C2C_FUNC_PERIOD=$(WHATIF_PERIOD) FLAT_MODE=$(call report_mode,$*) \
	  FLAT_CORNER=$(call report_corner,$*) REPORT_FILE=$@ $(call report_sta,period_whatif) > $(@D)/$*.log 2>&1

period-whatif:
	$(MAKE) --no-print-directory -j2 $(WHATIF_SESSIONS)
	python3 scripts/period_whatif.py --dir $(WHATIF_DIR) --period $(WHATIF_PERIOD) \
	  --output $(REPORT_DIR)/period_whatif.txt \
	  --generator "make period-whatif (scripts/period_whatif.tcl, scripts/period_whatif.py)"

# A path whose parts miss its slack, and a missing session, must fail the
# report.
WHATIF_CASE := $(REPORT_DIR)/whatif_case

test-period-whatif:
	rm -rf $(WHATIF_CASE)
	mkdir -p $(WHATIF_CASE)
	! python3 scripts/period_whatif.py --dir tests/cases/period_whatif --sessions func_slow --period 909 \
	  --output $(WHATIF_CASE)/wrong_sum.txt --generator "make test-period-whatif" 2> $(WHATIF_CASE)/wrong_sum.log
	diff tests/cases/period_whatif/wrong_sum.expected $(WHATIF_CASE)/wrong_sum.log
	! python3 scripts/period_whatif.py --dir tests/cases/period_whatif --sessions func_slow func_fast --period 909 \
	  --output $(WHATIF_CASE)/missing.txt --generator "make test-period-whatif" 2> $(WHATIF_CASE)/missing.log
	diff tests/cases/period_whatif/missing.expected $(WHATIF_CASE)/missing.log
