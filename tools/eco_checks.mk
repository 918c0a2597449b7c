# ECO 1 EQUIVALENCE
# The patched top is proved against the frozen one register by register. The
# lanes are cells of their slow view and the SRAMs cells of their own views,
# compared at their pins, in both designs.
BUILD ?= build
CHECK_THREADS ?= 3
ECO_EQ = $(BUILD)/eco1/equiv
ECO_CHANGED ?= eco/changed_registers.txt
ECO_EQ_WALL_S ?= 1200
ECO_EQ_LIBS = $(EQ_LIBS) $(CHECK_LIB_DIR)/fakeram7_128x64.lib $(abspath $(BUILD)/c2c_lane/views/c2c_lane_slow.lib)

.PHONY: eco-equiv

# $(call eco_eq_synthesize,NAME,SOURCES)
# Synthesis as the top's, also writing its stages, which guide the proof, and
# the flat reading of the RTL with each register named as its flip-flop.
define eco_eq_synthesize
mkdir -p $(ECO_EQ)/$(1)
env PLATFORM_DIR=$(CHECK_PLATFORM) SYNTH_TOP=susak_c2c SYNTH_SOURCES='$(2)' \
  SYNTH_SDC=constraints/susak_c2c.sdc SYNTH_NETLIST=$(ECO_EQ)/in/$(1).v \
  SYNTH_REPORT_DIR=$(ECO_EQ)/$(1)/reports SYNTH_BLACKBOXES=c2c_lane \
  SYNTH_MACRO_LIBS='$(TOP_MACRO_LIBS)' SYNTH_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
  SYNTH_KEEP_MODULES='$(TOP_KEEP)' SYNTH_THREADS=$(CHECK_THREADS) \
  ECO_EQ_STAGES=$(abspath $(ECO_EQ))/in/$(1)_stages ECO_EQ_WORDS=$(abspath $(ECO_EQ))/$(1)/words.v \
  $(SYNTH) --run-record $(ECO_EQ)/$(1)/synth.run.json \
  -e 'rename synthesize synthesize_plain' \
  'proc synthesize {args} {synthesize_plain -stages $$::env(ECO_EQ_STAGES) -words $$::env(ECO_EQ_WORDS) {*}$$args}' \
  'source tools/synth.tcl' > $(ECO_EQ)/$(1)/synth.log 2>&1 || { tail -n 5 $(ECO_EQ)/$(1)/synth.log; exit 1; }
endef

# $(call eco_eq_reference,NAME,SOURCES)
define eco_eq_reference
$(SYNTH) ref --top susak_c2c $(addprefix --lib ,$(ECO_EQ_LIBS)) -o $(ECO_EQ)/in/$(1)_ref.v \
  --findings $(ECO_EQ)/$(1)/findings.txt $(2) > $(ECO_EQ)/$(1)/ref.log 2>&1 || { tail -n 5 $(ECO_EQ)/$(1)/ref.log; exit 1; }
! grep -q '^stop' $(ECO_EQ)/$(1)/findings.txt || { grep '^stop' $(ECO_EQ)/$(1)/findings.txt; exit 1; }
endef

# $(call eco_eq_job,JOB,GOLDEN,CANDIDATE,CLAIM)
define eco_eq_job
libraries=$$(printf "'%s', " $(ECO_EQ_LIBS)); \
{ echo "input_paths:"; \
  echo "  - 'in/$(2)'"; \
  echo "  - 'in/$(3)'"; \
  echo "verilog_design1_top: 'susak_c2c'"; \
  echo "verilog_design2_top: 'susak_c2c'"; \
  echo "liberty_files: [$${libraries%, }]"; \
  $(4) \
  echo "golden_x: free"; \
  echo "clock: ['clk', 'ring_clk']"; \
  echo "control_rule: off"; \
  echo "budget_wall_s: $(ECO_EQ_WALL_S)"; \
  echo "threads: $(CHECK_THREADS)"; \
  echo "max_reported_differences: 100000"; \
  echo "report_json: '$(1).json'"; \
  echo "log_file: '$(1).log'"; } > $(ECO_EQ)/$(1).yaml
endef

# $(call eco_eq_run,JOB) leaves the checker's exit code in the variable status.
define eco_eq_run
folder=$$(realpath $(ECO_EQ)) && cd $$folder && \
  timeout $$(( $(ECO_EQ_WALL_S) + 300 )) $(EQ) --config $(1).yaml > $(1).out 2>&1; \
  status=$$?; grep -h 'Verdict' $$folder/$(1).out | tail -n 1 | cut -c 1-300; \
  echo "$(1): equivalence exit code $$status"
endef

# The frozen and the patched netlist are each proved equal to their RTL.
# The frozen reading, with a register that holds its value for each one that
# the patch adds, is then compared with the patched netlist register by
# register. Every point must be decided, and exactly the listed registers
# may differ. Exit code 1 is a difference and 2 no answer.
eco-equiv: eco-src $(BUILD)/c2c_lane/views/c2c_lane.lef
	rm -rf $(ECO_EQ)
	mkdir -p $(ECO_EQ)/in
	$(call eco_eq_synthesize,frozen,$(RTL_SOURCES))
	$(call eco_eq_synthesize,patched,$(ECO_RTL_SOURCES))
	cmp -s $(ECO_EQ)/in/patched.v $(ECO_NETLIST) || \
	  echo "note: $(ECO_NETLIST) is missing or comes from other inputs"
	$(call eco_eq_reference,frozen,$(RTL_SOURCES))
	$(call eco_eq_reference,patched,$(ECO_RTL_SOURCES))
	cp $(ECO_EQ)/frozen/words.v $(ECO_EQ)/in/frozen_reading.v
	python3 scripts/eco_registers.py counterparts --reading $(ECO_EQ)/in/frozen_reading.v \
	  --netlist $(ECO_EQ)/in/patched.v --top susak_c2c --output $(ECO_EQ)/in/frozen_held.v
	@$(call eco_eq_job,frozen_rtl,frozen_ref.v,frozen.v,echo "mode: replace"; echo "coarse_cells: true"; \
	  echo "hints: ['in/frozen_stages']";)
	@$(call eco_eq_job,frozen_reading,frozen_reading.v,frozen.v,echo "registers: paired"; echo "coarse_cells: words";)
	@$(call eco_eq_job,patched_rtl,patched_ref.v,patched.v,echo "mode: replace"; echo "coarse_cells: true"; \
	  echo "hints: ['in/patched_stages']";)
	@$(call eco_eq_job,registers,frozen_held.v,patched.v,echo "registers: paired"; echo "coarse_cells: words";)
	@$(call eco_eq_run,frozen_rtl); test $$status -eq 0
	@$(call eco_eq_run,frozen_reading); test $$status -eq 0
	@$(call eco_eq_run,patched_rtl); test $$status -eq 0
	@$(call eco_eq_run,registers); \
	  python3 $(CURDIR)/scripts/eco_registers.py compare --report registers.json --exit-code $$status \
	  --expected $(abspath $(ECO_CHANGED))
