# POWER REPORT
# Power by unit and kind from sign-off's power runs of both grades. With
# POWER_BEFORE set to a folder of earlier sign-off runs, each level also gets
# the earlier run of the same top and clock period as a before column.
.PHONY: power-report

BUILD ?= build
POWER_LEVELS ?= c2c_lane_1100 c2c_lane susak_c2c_1100 susak_c2c susak_c2c_1100_eco2 susak_c2c_eco2
POWER_RUNS ?= $(addprefix $(BUILD)/signoff/,$(POWER_LEVELS))
POWER_SOURCE ?= sign-off runs in $(BUILD)/signoff
POWER_OUTPUT ?= $(BUILD)/power/power_report.txt
POWER_OPTIONS ?=

# Release 1.2's tops are the ECO levels, whose limits are no longer in
# signoff/, so their fixed macro power is read from the release commit.
POWER_BEFORE ?=
POWER_BEFORE_LEVELS ?= c2c_lane_1100 c2c_lane susak_c2c_1100_eco1 susak_c2c_eco1
POWER_BEFORE_COMMIT ?= 900b814
POWER_BEFORE_LIMITS := $(BUILD)/power/limits_$(POWER_BEFORE_COMMIT)

power-report:
	mkdir -p $(dir $(POWER_OUTPUT))
ifneq ($(POWER_BEFORE),)
	mkdir -p $(POWER_BEFORE_LIMITS)
	for level in $(POWER_BEFORE_LEVELS); do \
	  git show $(POWER_BEFORE_COMMIT):signoff/$$level.limits.toml > $(POWER_BEFORE_LIMITS)/$$level.limits.toml || exit 1; \
	done
	python3 scripts/power_report.py $(POWER_RUNS) --source "$(POWER_SOURCE)" --output $(POWER_OUTPUT) \
	  --before $(addprefix $(POWER_BEFORE)/,$(POWER_BEFORE_LEVELS)) --before-limits-dir $(POWER_BEFORE_LIMITS) $(POWER_OPTIONS)
else
	python3 scripts/power_report.py $(POWER_RUNS) --source "$(POWER_SOURCE)" --output $(POWER_OUTPUT) $(POWER_OPTIONS)
endif

# The generator must sum a small run correctly and fail on a broken one.
.PHONY: test-power-report
test-power-report:
	python3 -m pytest -q tests/test_power_report.py
