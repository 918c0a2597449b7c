# CLOCK GATE EDGES
# The bench runs with the gate probes bound in and without +probes, so the
# bench's own probe file is not needed. The probes' lines are taken out of
# the log before the bench's verdict, because they follow its last line.
GATE_EDGES = $(BUILD)/checks/gate_edges
GATE_EDGES_PROBES ?= tests/gate_edges/gate_edges_probes.sv
GATE_EDGES_RUNS ?= workload regions
GATE_EDGES_THREADS ?= $(or $(CHECK_THREADS),3)
GATE_EDGES_TIMEOUT ?= 300
GATE_EDGES_CASES := held_open held_shut clock_inverted

.PHONY: gate-edges test-gate-edges

# $(call gate_edges_run,FILES,FOLDER,RUN,EXTRA_TOPS)
define gate_edges_run
timeout $(GATE_EDGES_TIMEOUT) $(SIM) sim --threads $(GATE_EDGES_THREADS) --build-threads $(GATE_EDGES_THREADS) \
  --timescale 1ns/1ps --seed 1 -f $(1) --top c2c_tb $(addprefix --top ,$(4)) \
  +test=$(3) +period_ns=1.0 > $(2)/$(3).log 2>&1; \
sim=$$?; grep -v '^gate-edges ' $(2)/$(3).log > $(2)/$(3).bench.log; \
grep -v '^warning:' $(2)/$(3).bench.log | tail -n 1; \
python3 scripts/sim_verdict.py --log $(2)/$(3).bench.log --exit-code $$sim --pass-line 'BENCH PASS' || sim=1; \
python3 scripts/gate_edges.py --log $(2)/$(3).log --run $(3) $(GATE_COUNTS) --table $(2)/$(3).txt && [ $$sim -eq 0 ]
endef

# $(call gate_edges_expect,EXPECTED,OUTPUT)
define gate_edges_expect
while IFS= read -r line; do \
  grep -q -F "$$line" $(2) || { echo "missing: $$line"; exit 1; }; \
done < $(1)
endef

gate-edges: vectors
	rm -rf $(GATE_EDGES)
	mkdir -p $(GATE_EDGES)
	python3 scripts/bench_files.py --design $(or $(BENCH_DESIGN),design.json) --extra $(GATE_EDGES_PROBES) \
	  > $(GATE_EDGES)/files.f
	@status=0; for run in $(GATE_EDGES_RUNS); do \
	  ( $(call gate_edges_run,$(GATE_EDGES)/files.f,$(GATE_EDGES),$$run,) ) || status=1; \
	done; exit $$status

# Lane 1's shadow gate held open, lane 2's active gate held shut and the
# gate of lane 3's ring 0, slot 2 on an inverted clock must each fail the
# workload run. The same run's log with one rule taken out,
# and its bench lines alone, must fail without a simulation.
test-gate-edges: vectors
	rm -rf $(GATE_EDGES)_case
	mkdir -p $(GATE_EDGES)_case $(addprefix $(GATE_EDGES)_case/,$(GATE_EDGES_CASES) no_rule no_gates)
	python3 scripts/bench_files.py --extra $(GATE_EDGES_PROBES) $(foreach case,$(GATE_EDGES_CASES),tests/cases/gate_edges/$(case).sv) \
	  > $(GATE_EDGES)_case/files.f
	@for case in $(GATE_EDGES_CASES); do \
	  folder=$(GATE_EDGES)_case/$$case; \
	  ! ( $(call gate_edges_run,$(GATE_EDGES)_case/files.f,$$folder,workload,gate_edges_$$case) ) > $$folder/run.log 2>&1 \
	    || { cat $$folder/run.log; echo "$$case: the check passed"; exit 1; }; \
	  grep -v '^u_\|^gate  ' $$folder/run.log; \
	  $(call gate_edges_expect,tests/cases/gate_edges/$$case.expected,$$folder/run.log); \
	done
	grep -v -F 'gate-edges rule c2c_tb.dut.u_lane3.u_coef.u_held_icg ' $(GATE_EDGES)_case/held_open/workload.log \
	  > $(GATE_EDGES)_case/no_rule/workload.log
	cp $(GATE_EDGES)_case/held_open/workload.bench.log $(GATE_EDGES)_case/no_gates/workload.log
	@for case in no_rule no_gates; do \
	  folder=$(GATE_EDGES)_case/$$case; \
	  ! python3 scripts/gate_edges.py --log $$folder/workload.log --run workload $(GATE_COUNTS) > $$folder/run.log 2>&1 \
	    || { echo "$$case: the check passed"; exit 1; }; \
	  grep -v '^u_\|^gate  ' $$folder/run.log; \
	  $(call gate_edges_expect,tests/cases/gate_edges/$$case.expected,$$folder/run.log); \
	done
