# ECO SCRIPTS
# ECO 1's make rules, patches and sign-off levels end with release 1.2 and
# build from its commit. Its scripts stay for the next ECO: the cones and
# the patch on the routed database (flow/scripts/eco_cones.tcl,
# eco_apply.tcl), the [frozen] table, the clock of new flops and the view
# comparison (scripts/eco_frozen.py, eco_clock.py, lib_compare.py).
.PHONY: test-eco-clock

# The case has the new flops 28 ps late and must fail.
test-eco-clock:
	! python3 scripts/eco_clock.py --before tests/cases/eco_clock/before --after tests/cases/eco_clock/after \
	  --def tests/cases/eco_clock/eco.def --report tests/cases/eco_clock/report.txt > $(BUILD)/eco_clock_case.log
	grep '^FAIL' $(BUILD)/eco_clock_case.log | diff - tests/cases/eco_clock/expected.txt
