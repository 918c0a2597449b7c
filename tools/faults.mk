# FAULTS THE BENCH MUST CATCH
# Each one-line fault in tests/cases/bench_faults/faults.json is planted in a
# copy of its RTL file, and the bench's named run at 1.0 ns must end in BENCH
# FAIL with an error line that holds the fault's expected text. A stale entry,
# a compile error, a crash or a pass fails the target.
FAULTS = $(CHECKS)/faults
FAULTS_LIST ?= tests/cases/bench_faults/faults.json
FAULTS_TIMEOUT ?= 900
fault_ids = $(shell python3 -c 'import json,sys; print(" ".join(f["id"] for f in json.load(open(sys.argv[1]))))' $(1))

.PHONY: bench-faults test-bench-faults

# $(call fault_run,FOLDER,LIST,ID)
define fault_run
python3 scripts/bench_files.py --design $(BENCH_DESIGN) > $(1)/bench.f && \
python3 scripts/plant_fault.py --faults $(2) --id $(3) --files $(1)/bench.f --dir $(1)/$(3) && \
{ timeout $(FAULTS_TIMEOUT) $(SIM) sim --threads 1 --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps --seed 1 -f $(1)/$(3)/files.f --top c2c_tb \
  +test=$$(cat $(1)/$(3)/run) +period_ns=1.0 > $(1)/$(3)/sim.log 2>&1; \
  sim=$$?; python3 scripts/fault_verdict.py --log $(1)/$(3)/sim.log --exit-code $$sim \
  --expect $(1)/$(3)/expect --name $(3); }
endef

bench-faults: vectors
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)
	@test -n "$(call fault_ids,$(FAULTS_LIST))" || { echo "no faults in $(FAULTS_LIST)"; exit 1; }
	@status=0; for id in $(call fault_ids,$(FAULTS_LIST)); do \
	  ( $(call fault_run,$(FAULTS),$(FAULTS_LIST),$$id) ) || status=1; \
	done; exit $$status

# A fault that changes no output must be reported not caught, and an entry
# whose line no longer reads as listed must stop before any simulation.
test-bench-faults: vectors
	rm -rf $(FAULTS)_case
	mkdir -p $(FAULTS)_case
	! ( $(call fault_run,$(FAULTS)_case,tests/cases/bench_faults/bad.json,no_effect) ) > $(FAULTS)_case/no_effect.log 2>&1
	cat $(FAULTS)_case/no_effect.log
	grep -q -F 'fault no_effect: NOT CAUGHT' $(FAULTS)_case/no_effect.log
	! ( $(call fault_run,$(FAULTS)_case,tests/cases/bench_faults/bad.json,stale) ) > $(FAULTS)_case/stale.log 2>&1
	cat $(FAULTS)_case/stale.log
	grep -q -F 'plant: rtl/trk_sum.sv line 104 reads' $(FAULTS)_case/stale.log
	test ! -e $(FAULTS)_case/stale/sim.log
