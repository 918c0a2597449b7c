# SIGN-OFF
# Every level from the RTL to GDS, the sign-off command on
# each, and the project's own checks of what it does not measure. Run as
# make -k signoff so that every step reports even when an earlier one fails.
.PHONY: signoff signoff-levels signoff-checks own-checks reports

own-checks: flat-timing flat-timing-1000 scan-lane scan-top xcheck bench-probes check-cells tstat-formal gates-formal survivors \
  gate-edges gate-test-pins eq-release test-eq-release check-floorplan-top check-base test-check-base \
  bench-faults test-bench-faults

# Reports of the routed design, committed from the release run
reports: clock-report hold-classes risk-paths budget-report test-clock-gates test-risk-gates test-hold-classes

# The sign-off runs go one level at a time, the lanes first, since each top
# takes its lanes' power and verdict from their runs. The ECO 2 levels judge
# the same routed top as the tops of their grade. The own checks and reports
# read only built files, so they run beside them.
SIGNOFF_ORDER := c2c_lane_1100 c2c_lane susak_c2c_1100 susak_c2c susak_c2c_1100_eco2 susak_c2c_eco2

signoff-levels: vectors
	@status=0; for level in $(SIGNOFF_ORDER); do \
	  echo "$(SIGNOFF) run signoff/$$level.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; exit $$status

signoff-checks: vectors
	$(MAKE) --no-print-directory -k -o vectors own-checks reports

signoff: views clock-report-lane gds-top vectors
	@status=0; $(MAKE) --no-print-directory -k -j 2 -o vectors signoff-levels signoff-checks || status=1; \
	  $(MAKE) --no-print-directory power-report || status=1; \
	  echo "signoff: every step ran"; exit $$status
