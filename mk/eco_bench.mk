# ECO 2 BENCH
# The patched model writes its scenarios in the patched copy, and the
# patched bench runs on the patched RTL and, to show that it catches the
# change, on release 1.4's.
.PHONY: eco-vectors eco-model-test eco-bench test-eco-bench

# PATCHED MODEL
# No scenario writes CTRL during its stream or sets TRACK_EN with PAR_FLIP,
# so the patched model must write every scenario file exactly as the frozen
# one does, and both benches read tests/cases.
ECO2_SCENARIOS = workload pitch_ends track flat slew gaps regions

eco-vectors: vectors eco-src
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 -m model.gen_vectors > gen_vectors.log
	for name in $(ECO2_SCENARIOS); do diff -r tests/cases/$$name $(ECO_SRC)/tests/cases/$$name || exit 1; done

eco-model-test: eco-vectors
	cd $(ECO_SRC) && python3 -m pytest -q model/tests

# BENCH RUNS
# $(call eco2_design,RTL_FOLDER,OUTPUT) writes design.json with the RTL taken
# from RTL_FOLDER and the bench from the patched copy.
define eco2_design
python3 -c 'import json, sys; rtl, tb, out = sys.argv[1:]; d = json.load(open("design.json")); \
d["files"] = [rtl + f[len("rtl"):] for f in d["files"]]; \
d["bench"]["files"] = [tb + f[len("tb"):] for f in d["bench"]["files"]]; \
d["bench"]["inc"] = [tb + f[len("tb"):] for f in d["bench"]["inc"]]; \
json.dump(d, open(out, "w"), indent=1)' $(1) $(ECO_SRC)/tb $(2)
endef

# $(call eco2_config,DESIGN,OUTPUT) writes a sign-off configuration for the bench alone.
define eco2_config
printf '%s\n' 'include = "signoff/susak_c2c_eco2.limits.toml"' 'design = "$(1)"' '' \
  '[[macro]]' 'name = "fakeram_256x64"' 'model = ["rtl/models/fakeram_256x64.sv"]' '' \
  '[[macro]]' 'name = "fakeram7_128x64"' 'model = ["rtl/models/fakeram7_128x64.sv"]' > $(2)
endef

eco-bench: eco-vectors
	$(call eco2_design,$(ECO_SRC)/rtl,$(ECO_DIR)/design.json)
	$(call eco2_config,$(ECO_DIR)/design.json,$(ECO_DIR)/bench.toml)
	$(SIGNOFF) run $(ECO_DIR)/bench.toml --only design,bench --out $(BUILD)/signoff/eco2_bench -j $(NUM_CORES)

# The frozen RTL must fail the patched bench in the ring, resets and
# ring_timing runs with the messages in tests/cases/eco_bench, and pass the
# other runs. ECO2_CASE_RTL names another RTL folder to try the check.
ECO2_CASE_RTL ?= rtl
ECO2_CASE := $(BUILD)/signoff/eco2_frozen_rtl
ECO2_FAILING = ring resets ring_timing
ECO2_PASSING = workload pitch_ends track flat slew gaps regions xcheck tstat_wrap

test-eco-bench: eco-vectors
	$(call eco2_design,$(ECO2_CASE_RTL),$(ECO_DIR)/design_case.json)
	$(call eco2_config,$(ECO_DIR)/design_case.json,$(ECO_DIR)/case.toml)
	! $(SIGNOFF) run $(ECO_DIR)/case.toml --only design,bench --out $(ECO2_CASE) -j $(NUM_CORES) > $(ECO_DIR)/case.log 2>&1
	grep '^FAIL' $(ECO_DIR)/case.log
	for run in $(ECO2_FAILING); do grep -q '^BENCH FAIL' $(ECO2_CASE)/bench/run.test=$$run.log || { echo "$$run did not fail"; exit 1; }; done
	for run in $(ECO2_PASSING); do grep -q '^BENCH PASS$$' $(ECO2_CASE)/bench/run.test=$$run.log || { echo "$$run did not pass"; exit 1; }; done
	while read -r run message; do \
	  grep -q -F "$$message" $(ECO2_CASE)/bench/run.test=$$run.log || { echo "missing in $$run: $$message"; exit 1; }; \
	done < tests/cases/eco_bench/expected.txt
