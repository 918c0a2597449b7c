# CONTINUOUS INTEGRATION
# The README's test command. Each step fails the run on its own.
CI_CORES ?= 14

.PHONY: ci vectors model-test signoff-function early-lane early-top

vectors:
	python3 -m model.gen_vectors

model-test: vectors
	python3 -m pytest -q model/tests

# Both grades share the RTL and the bench, so the bench runs at the 1.0 GHz
# grade only, and the 1.1 GHz levels check their lock and design description.
signoff-function: vectors
	$(SIGNOFF) run signoff/susak_c2c.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_susak_c2c -j $(CI_CORES)
	$(SIGNOFF) run signoff/c2c_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_c2c_lane -j $(CI_CORES)
	$(SIGNOFF) run signoff/susak_c2c_1100.toml --only lock,design --out $(BUILD)/signoff/ci_susak_c2c_1100 -j $(CI_CORES)
	$(SIGNOFF) run signoff/c2c_lane_1100.toml --only lock,design --out $(BUILD)/signoff/ci_c2c_lane_1100 -j $(CI_CORES)

early-lane: ci-flow
	$(SIGNOFF) run signoff/c2c_lane.toml --early $(call flow_results,c2c_lane)/3_place.def --out $(BUILD)/signoff/ci_c2c_lane.early -j $(CI_CORES)
	$(SIGNOFF) run signoff/c2c_lane_1100.toml --early $(call flow_results,c2c_lane)/3_place.def --out $(BUILD)/signoff/ci_c2c_lane_1100.early -j $(CI_CORES)

early-top: synth-top
	$(SIGNOFF) run signoff/susak_c2c.toml --early $(BUILD)/susak_c2c/synth/susak_c2c.v --out $(BUILD)/signoff/ci_susak_c2c.early -j $(CI_CORES)
	$(SIGNOFF) run signoff/susak_c2c_1100.toml --early $(BUILD)/susak_c2c/synth/susak_c2c.v --out $(BUILD)/signoff/ci_susak_c2c_1100.early -j $(CI_CORES)

ci: model-test signoff-function bench-probes ci-flow test-check-floorplan test-check-abstract test-budget-report \
  test-period-whatif eq-lane test-checks early-lane early-top
	@echo "ci: every step passed"
