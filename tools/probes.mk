# BENCH WITH PROBES
# The bench runs again with tb/c2c_tb_probes.sv, which checks the lane
# clock gates and skews the reset synchronizers. Sign-off compiles the bench
# without it, since its bench must not look inside the design.
PROBES = $(CHECKS)/probes
PROBES_FILE ?= tb/c2c_tb_probes.sv
PROBES_RUNS ?= workload pitch_ends track flat slew gaps regions ring resets xcheck tstat_wrap ring_timing
PROBES_TIMEOUT ?= 600

.PHONY: bench-probes test-bench-probes test-ring-timing

# $(call probes_run,FOLDER,RUN,EXTRA_TOPS)
define probes_run
timeout $(PROBES_TIMEOUT) $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps --seed 1 -f $(1)/files.f --top c2c_tb $(addprefix --top ,$(3)) \
  +test=$(2) +probes +period_ns=1.0 > $(1)/$(2).log 2>&1; \
sim=$$?; grep -v '^warning:' $(1)/$(2).log | tail -n 2; \
python3 scripts/sim_verdict.py --log $(1)/$(2).log --exit-code $$sim --pass-line 'BENCH PASS'
endef

bench-probes: vectors
	rm -rf $(PROBES)
	mkdir -p $(PROBES)
	python3 scripts/bench_files.py --design $(BENCH_DESIGN) --extra $(PROBES_FILE) > $(PROBES)/files.f
	@status=0; for run in $(PROBES_RUNS); do \
	  ( $(call probes_run,$(PROBES),$$run,) ) || status=1; \
	done; exit $$status

# Lane 2's clock gate is held open once the core reset has ended.
test-bench-probes: vectors
	rm -rf $(PROBES)_case
	mkdir -p $(PROBES)_case
	python3 scripts/bench_files.py --extra tb/c2c_tb_probes.sv tests/cases/probes/gate_open.sv > $(PROBES)_case/files.f
	! ( $(call probes_run,$(PROBES)_case,gaps,probes_gate_open) ) > $(PROBES)_case/run.log 2>&1
	cat $(PROBES)_case/run.log
	while IFS= read -r line; do \
	  grep -q -F "$$line" $(PROBES)_case/gaps.log || { echo "missing: $$line"; exit 1; }; \
	done < tests/cases/probes/expected.txt

# The ring output reaches the bench one ring cycle late, so every response of
# ring_timing comes after its bound and the exact-time check must fail.
RING_LATE = $(CHECKS)/ring_late

test-ring-timing: vectors
	rm -rf $(RING_LATE)
	mkdir -p $(RING_LATE)
	sed -f tests/cases/ring_timing/late_out.sed tb/c2c_tb.sv > $(RING_LATE)/c2c_tb.sv
	test $$(grep -c 'dut_ring_out' $(RING_LATE)/c2c_tb.sv) -eq 6
	python3 scripts/bench_files.py --design $(BENCH_DESIGN) | sed 's|^tb/c2c_tb.sv$$|$(RING_LATE)/c2c_tb.sv|' > $(RING_LATE)/files.f
	grep -q -x -F '$(RING_LATE)/c2c_tb.sv' $(RING_LATE)/files.f
	! ( timeout $(PROBES_TIMEOUT) $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  --timescale 1ns/1ps --seed 1 -f $(RING_LATE)/files.f --top c2c_tb +test=ring_timing +period_ns=1.0 \
	  > $(RING_LATE)/ring_timing.log 2>&1; sim=$$?; \
	  python3 scripts/sim_verdict.py --log $(RING_LATE)/ring_timing.log --exit-code $$sim --pass-line 'BENCH PASS' )
	grep -v '^warning:' $(RING_LATE)/ring_timing.log | grep -m 3 'ring response'
	while IFS= read -r line; do \
	  grep -q -F "$$line" $(RING_LATE)/ring_timing.log || { echo "missing: $$line"; exit 1; }; \
	done < tests/cases/ring_timing/expected.txt
