# SIGN-OFF
# Every level from the RTL to GDS, the ECO included, the sign-off command on
# each, and the project's own checks of what it does not measure. Run as
# make -k signoff so that every step reports even when an earlier one fails.
.PHONY: signoff own-checks reports

own-checks: flat-timing flat-timing-1000 scan-lane scan-top xcheck bench-probes check-cells

# Reports of the routed design, committed from the release run
reports: clock-report hold-classes risk-paths budget-report

signoff: views clock-report-lane signoff-lane gds-top signoff-top own-checks reports \
  signoff-eco eco-own-checks eco-reports eco-clock eco-view-changes
	@echo "signoff: every step ran"
