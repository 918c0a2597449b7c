# ECO CHECKS
# The ECO'd top is judged from its database, which only the router reads,
# so the router writes it out as DEF with a list of its dont-touch objects.
# ECO_RESULTS, ECO_DIR and ECO_SPARE_LIST come from the ECO's own rules.
.PHONY: check-floorplan-eco test-check-floorplan-eco check-cells-eco eco-picture-spares

ECO_LIMITS ?= signoff/susak_c2c_eco2.limits.toml
ECO_CHECKS = $(BUILD)/eco_checks
ECO_PICTURE ?= $(BUILD)/susak_c2c/susak_c2c_eco2_spares.png
ECO_LEFS = $(FLOORPLAN_LEFS) $(TOP_MACRO_LEFS)
ECO_REPORT = $(ECO_DIR)/eco_report.txt

# $(call eco_floorplan,DEF,DONT_TOUCH,BASE_DEF)
eco_floorplan = openroad -python -exit scripts/check_floorplan.py --level susak_c2c --def $(1) \
  --config flow/susak_c2c/config.mk --limits $(ECO_LIMITS) \
  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --eco-report $(ECO_REPORT) --spares $(ECO_SPARE_LIST) \
  --dont-touch $(2) --base-def $(3)

check-floorplan-eco:
	$(call db_export,$(TOP_RESULTS)/6_final.odb,$(ECO_CHECKS)/base.def)
	$(call db_export,$(ECO_RESULTS)/6_final.odb,$(ECO_CHECKS)/susak_c2c.def,$(ECO_CHECKS)/susak_c2c.dont_touch)
	$(call eco_floorplan,$(ECO_CHECKS)/susak_c2c.def,$(ECO_CHECKS)/susak_c2c.dont_touch,$(ECO_CHECKS)/base.def)

# The ECO'd top with a used spare made editable and an unused spare's
# input moved to an ECO net must fail once for each.
ECO_CASE = $(ECO_CHECKS)/case
ECO_FAULTS = DB=$(ECO_RESULTS)/6_final.odb OUTPUT=$(ECO_CASE)/eco_faults.odb
test-check-floorplan-eco:
	$(call db_export,$(TOP_RESULTS)/6_final.odb,$(ECO_CASE)/base.def)
	$(call db_script,tests/cases/check_floorplan/eco_faults.tcl,$(ECO_CASE)/eco_faults.log,$(ECO_FAULTS))
	$(call db_export,$(ECO_CASE)/eco_faults.odb,$(ECO_CASE)/eco_faults.def,$(ECO_CASE)/eco_faults.dont_touch)
	! $(call eco_floorplan,$(ECO_CASE)/eco_faults.def,$(ECO_CASE)/eco_faults.dont_touch,$(ECO_CASE)/base.def) \
	  > $(ECO_CASE)/check_floorplan.log 2>&1
	grep '^FAIL' $(ECO_CASE)/check_floorplan.log | diff - tests/cases/check_floorplan/eco_faults.txt

check-cells-eco:
	$(call db_export,$(ECO_RESULTS)/6_final.odb,$(ECO_CHECKS)/cells/susak_c2c.def)
	@$(call cell_report,susak_c2c,$(ECO_CHECKS)/cells/susak_c2c.def,$(ECO_LEFS),$(ECO_CHECKS)/cells/report.log,\
	  $(ECO_SPARE_LIST),$(ECO_REPORT))

eco-picture-spares:
	python3 flow/scripts/spare_map.py $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	  --def $(ECO_RESULTS)/6_final.def --distance $(call spare_distance,susak_c2c) --scale 4 \
	  --eco-report $(ECO_REPORT) --output $(ECO_PICTURE)
