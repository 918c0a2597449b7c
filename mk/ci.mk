# CONTINUOUS INTEGRATION
# The README's test command. Each step fails the run on its own.
CI_CORES ?= 4

.PHONY: ci vectors model-test signoff-function early-lane early-top \
  function-top function-eco function-lane function-grades ci-layout ci-checks

vectors:
	python3 -m model.gen_vectors

model-test: vectors
	python3 -m pytest -q model/tests

# FUNCTION
# Coverage and mutants judge the lane and the top at the 1.0 GHz grade. The
# top's bench also runs at 909 ps, and the other levels check their lock and
# design description. The runs go side by side, since each is bound by its
# own bench compile and longest simulation.
function-top: vectors
	$(SIGNOFF) run signoff/susak_c2c.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_susak_c2c -j 6
	$(SIGNOFF) run signoff/susak_c2c_1100.toml --only lock,design,bench --out $(BUILD)/signoff/ci_susak_c2c_1100 -j 2

function-eco: vectors
	$(SIGNOFF) run signoff/susak_c2c_eco2.toml --only lock,design --out $(BUILD)/signoff/ci_susak_c2c_eco2 -j 2
	$(SIGNOFF) run signoff/susak_c2c_1100_eco2.toml --only lock,design --out $(BUILD)/signoff/ci_susak_c2c_1100_eco2 -j 2

function-lane: vectors
	$(SIGNOFF) run signoff/c2c_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_c2c_lane -j 4

function-grades: vectors
	$(SIGNOFF) run signoff/c2c_lane_1100.toml --only lock,design --out $(BUILD)/signoff/ci_c2c_lane_1100 -j 2

signoff-function: vectors
	$(MAKE) --no-print-directory -j 4 -o vectors function-top function-eco function-lane function-grades

# EARLY RUNS
early-lane: ci-flow
	$(SIGNOFF) run signoff/c2c_lane.toml --early $(call flow_results,c2c_lane)/3_place.def --out $(BUILD)/signoff/ci_c2c_lane.early -j $(CI_CORES)
	$(SIGNOFF) run signoff/c2c_lane_1100.toml --early $(call flow_results,c2c_lane)/3_place.def --out $(BUILD)/signoff/ci_c2c_lane_1100.early -j $(CI_CORES)

early-top: synth-top
	$(SIGNOFF) run signoff/susak_c2c.toml --early $(BUILD)/susak_c2c/synth/susak_c2c.v --out $(BUILD)/signoff/ci_susak_c2c.early -j $(CI_CORES)
	$(SIGNOFF) run signoff/susak_c2c_1100.toml --early $(BUILD)/susak_c2c/synth/susak_c2c.v --out $(BUILD)/signoff/ci_susak_c2c_1100.early -j $(CI_CORES)
	$(SIGNOFF) run signoff/susak_c2c_eco2.toml --early $(BUILD)/susak_c2c/synth/susak_c2c.v --out $(BUILD)/signoff/ci_susak_c2c_eco2.early -j $(CI_CORES)
	$(SIGNOFF) run signoff/susak_c2c_1100_eco2.toml --early $(BUILD)/susak_c2c/synth/susak_c2c.v --out $(BUILD)/signoff/ci_susak_c2c_1100_eco2.early -j $(CI_CORES)

# CHECKS BESIDE THE FUNCTION RUNS
# The function runs take most of CI's time, so the other steps run beside
# them in two chains. The layout chain holds every step that reads the placed
# lane, so that no two makes build it at once. Each chain runs its steps one
# after another and stops at the first that fails.
CI_LAYOUT := ci-flow test-check-floorplan eq-lane test-checks early-lane early-top
CI_CHECKS := bench-probes bench-faults test-bench-faults survivors survivors-mutants gates-formal gates-formal-mutants gate-edges test-gate-edges \
  test-gate-test-pins test-check-abstract test-budget-report test-period-whatif test-power-report

ci-layout:
	$(MAKE) --no-print-directory -j 1 -o vectors $(CI_LAYOUT)

ci-checks:
	$(MAKE) --no-print-directory -j 1 -o vectors $(CI_CHECKS)

ci: model-test
	$(MAKE) --no-print-directory -j 3 -o vectors signoff-function ci-layout ci-checks
	@echo "ci: every step passed"
