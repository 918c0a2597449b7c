# RELEASE EQUIVALENCE
# The lane's RTL in rtl/ is proved against release 1.5's (RELEASE_BASE, whose
# rtl/ is release 1.4's with ECO 2's patch folded in), and exactly the
# registers listed in eq/ may differ. The lane holds its SRAMs as cells of
# their Liberty. The top is not compared so: it adds registers (the write-back
# flags of trk_region), which the register comparison cannot pair, so it
# ends with no answer. Its inputs still serve the top's bad case below, which
# holds the lanes and its SRAMs as cells, compared at their pins.
BUILD ?= build
CHECK_THREADS ?= 3
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR ?= $(CHECK_PLATFORM)/lib/NLDM
CHECK_LEF_DIR ?= $(CHECK_PLATFORM)/lef
EQ_RELEASE = $(BUILD)/eq_release
RELEASE_BASE ?= 3a08a06
RELEASE_WALL_S ?= 1200
RELEASE_LANE_CHANGED ?= eq/release_1.6_lane_changed_registers.txt
RELEASE_LANE_VIEW ?= $(BUILD)/c2c_lane/views/c2c_lane_slow.lib
RELEASE_LANE_LEF ?= $(BUILD)/c2c_lane/views/c2c_lane.lef
RELEASE_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))
RELEASE_LANE_LIBS = $(RELEASE_CELL_LIBS) $(CHECK_LIB_DIR)/fakeram_256x64.lib
RELEASE_TOP_LIBS = $(RELEASE_LANE_LIBS) $(CHECK_LIB_DIR)/fakeram7_128x64.lib $(abspath $(RELEASE_LANE_VIEW))
RELEASE_LANE_LEFS = $(CHECK_LEF_DIR)/fakeram_256x64.lef
RELEASE_TOP_LEFS = $(RELEASE_LANE_LEFS) $(CHECK_LEF_DIR)/fakeram7_128x64.lef $(abspath $(RELEASE_LANE_LEF))

# Each level reads both releases from copies of its own, the working tree's
# rtl/ taken once at its start, so that an edit made during a run cannot
# reach only some of its steps.
RELEASE_BASE_FILES := $(filter %.sv,$(shell git ls-tree --name-only $(RELEASE_BASE) rtl/))
RELEASE_NEW_FILES = $(wildcard rtl/*.sv)
release_files = $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(1)))
release_lane_files = $(RTL_PACKAGE) $(addprefix rtl/,c2c_icg.sv c2c_sram_256x64.sv c2c_sync.sv) \
  $(sort $(filter rtl/lane_%,$(1))) rtl/c2c_lane.sv
# $(call release_sources,FOLDER,TOP,FILES)
release_sources = $(addprefix $(1)/,$(if $(filter c2c_lane,$(2)),$(call release_lane_files,$(3)),$(call release_files,$(3))))

.PHONY: eq-release eq-release-lane eq-release-lane-inputs eq-release-top-inputs \
  test-eq-release test-eq-release-lane test-eq-release-top

# $(call release_copies,FOLDER)
define release_copies
mkdir -p $(1)/release_base $(1)/release_new/rtl
git archive $(RELEASE_BASE) rtl | tar -x -C $(1)/release_base
cp rtl/*.sv $(1)/release_new/rtl/
endef

# $(call release_synthesize,FOLDER,NAME,TOP,SOURCES,BLACKBOXES,MACRO_LIBS,MACRO_LEFS,KEEP)
# Synthesis as in the flow, also writing its stages, which guide the proof.
define release_synthesize
mkdir -p $(1)/$(2) $(1)/in
rm -rf $(1)/in/$(2)_stages
env PLATFORM_DIR=$(CHECK_PLATFORM) SYNTH_TOP=$(3) SYNTH_SOURCES='$(4)' \
  SYNTH_SDC=constraints/$(3).sdc SYNTH_NETLIST=$(1)/in/$(2).v \
  SYNTH_REPORT_DIR=$(1)/$(2)/reports SYNTH_BLACKBOXES='$(5)' \
  SYNTH_MACRO_LIBS='$(6)' SYNTH_MACRO_LEFS='$(7)' SYNTH_KEEP_MODULES='$(8)' SYNTH_THREADS=$(CHECK_THREADS) \
  RELEASE_STAGES=$(abspath $(1))/in/$(2)_stages \
  $(SYNTH) --run-record $(1)/$(2)/synth.run.json \
  -e 'rename synthesize synthesize_plain' \
  'proc synthesize {args} {synthesize_plain -stages $$::env(RELEASE_STAGES) {*}$$args}' \
  'source tools/synth.tcl' > $(1)/$(2)/synth.log 2>&1 || { tail -n 5 $(1)/$(2)/synth.log; exit 1; }
endef

# $(call release_reference,FOLDER,NAME,TOP,SOURCES,LIBS)
define release_reference
$(SYNTH) ref --top $(3) $(addprefix --lib ,$(5)) -o $(1)/in/$(2)_ref.v \
  --findings $(1)/$(2)/findings.txt $(4) > $(1)/$(2)/ref.log 2>&1 || { tail -n 5 $(1)/$(2)/ref.log; exit 1; }
! grep -q '^stop' $(1)/$(2)/findings.txt || { grep '^stop' $(1)/$(2)/findings.txt; exit 1; }
endef

# $(call release_job,FOLDER,JOB,TOP,LIBS,CLOCKS,GOLDEN,CANDIDATE,CLAIM)
# scan_en is held low, so the clock gates' test inputs stay off and the
# proof covers the functional mode alone.
define release_job
libraries=$$(printf "'%s', " $(4)); \
clocks=$$(printf "'%s', " $(5)); \
{ echo "input_paths:"; \
  echo "  - 'in/$(6)'"; \
  echo "  - 'in/$(7)'"; \
  echo "verilog_design1_top: '$(3)'"; \
  echo "verilog_design2_top: '$(3)'"; \
  echo "liberty_files: [$${libraries%, }]"; \
  $(8) \
  echo "golden_x: free"; \
  echo "clock: [$${clocks%, }]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: $(RELEASE_WALL_S)"; \
  echo "threads: $(CHECK_THREADS)"; \
  echo "max_reported_differences: 100000"; \
  echo "report_json: '$(2).json'"; \
  echo "log_file: '$(2).log'"; } > $(1)/$(2).yaml
endef

# $(call release_run,FOLDER,JOB) leaves the checker's exit code in the
# variable status.
define release_run
folder=$$(realpath $(1)) && cd $$folder && start=$$(date +%s) && \
  timeout $$(( $(RELEASE_WALL_S) + 300 )) $(EQ) --config $(2).yaml > $(2).out 2>&1; \
  status=$$?; grep -h 'Verdict' $$folder/$(2).out | tail -n 1 | cut -c 1-400; \
  echo "$(2): equivalence exit code $$status after $$(( $$(date +%s) - start )) s"
endef

# $(call release_inputs,LEVEL,TOP,BLACKBOXES,LIBS,MACRO_LIBS,MACRO_LEFS,KEEP)
define release_inputs
rm -rf $(EQ_RELEASE)/$(1)
$(call release_copies,$(EQ_RELEASE)/$(1))
$(call release_synthesize,$(EQ_RELEASE)/$(1),release_base,$(2),$(call release_sources,$(EQ_RELEASE)/$(1)/release_base,$(2),$(RELEASE_BASE_FILES)),$(3),$(5),$(6),$(7))
$(call release_synthesize,$(EQ_RELEASE)/$(1),release_new,$(2),$(call release_sources,$(EQ_RELEASE)/$(1)/release_new,$(2),$(RELEASE_NEW_FILES)),$(3),$(5),$(6),$(7))
$(call release_reference,$(EQ_RELEASE)/$(1),release_base,$(2),$(call release_sources,$(EQ_RELEASE)/$(1)/release_base,$(2),$(RELEASE_BASE_FILES)),$(4))
$(call release_reference,$(EQ_RELEASE)/$(1),release_new,$(2),$(call release_sources,$(EQ_RELEASE)/$(1)/release_new,$(2),$(RELEASE_NEW_FILES)),$(4))
endef

# $(call release_proofs,LEVEL,TOP,LIBS,CLOCKS,CHANGED)
# Each netlist is proved equal to its own RTL, and the two netlists are then
# compared register by register, clock gates included, where exactly the
# listed registers may differ. Only exit code 0 passes a proof. Code 1 is a
# difference and 2 no answer.
define release_proofs
@$(call release_job,$(EQ_RELEASE)/$(1),release_base_rtl,$(2),$(3),$(4),release_base_ref.v,release_base.v, \
  echo "mode: replace"; echo "coarse_cells: true"; echo "hints: ['in/release_base_stages']";)
@$(call release_job,$(EQ_RELEASE)/$(1),release_new_rtl,$(2),$(3),$(4),release_new_ref.v,release_new.v, \
  echo "mode: replace"; echo "coarse_cells: true"; echo "hints: ['in/release_new_stages']";)
@$(call release_job,$(EQ_RELEASE)/$(1),registers,$(2),$(3),$(4),release_base.v,release_new.v, \
  echo "registers: paired";)
@status_all=0; \
for job in release_base_rtl release_new_rtl; do \
  ( $(call release_run,$(EQ_RELEASE)/$(1),$$job); test $$status -eq 0 ) || status_all=1; \
done; \
( $(call release_run,$(EQ_RELEASE)/$(1),registers); \
  python3 $(CURDIR)/scripts/eco_registers.py compare --report registers.json --exit-code $$status \
  --expected $(abspath $(5)) ) || status_all=1; \
exit $$status_all
endef

eq-release: eq-release-lane

eq-release-lane-inputs:
	$(call release_inputs,lane,c2c_lane,,$(RELEASE_LANE_LIBS),$(CHECK_LIB_DIR)/fakeram_256x64.lib,$(RELEASE_LANE_LEFS),$(LANE_KEEP))

eq-release-top-inputs:
	test -f $(RELEASE_LANE_VIEW) || { echo "no lane view $(RELEASE_LANE_VIEW)"; exit 1; }
	$(call release_inputs,top,susak_c2c,c2c_lane,$(RELEASE_TOP_LIBS), \
	  $(CHECK_LIB_DIR)/fakeram_256x64.lib $(CHECK_LIB_DIR)/fakeram7_128x64.lib $(abspath $(RELEASE_LANE_VIEW)), \
	  $(RELEASE_TOP_LEFS),$(TOP_KEEP))

eq-release-lane: eq-release-lane-inputs
	$(call release_proofs,lane,c2c_lane,$(RELEASE_LANE_LIBS),clk,$(RELEASE_LANE_CHANGED))

# CHANGED CLOCK GATE ENABLES
# $(call release_case,LEVEL,TOP,BLACKBOXES,LIBS,MACRO_LIBS,MACRO_LEFS,KEEP,CLOCKS,PATCH)
# A copy of the new RTL with one gate's enable changed must differ from the
# new RTL's netlist (exit code 1), and the register comparison of the two
# netlists must fail on the lines that the case lists.
define release_case
rm -rf $(EQ_RELEASE)/$(1)_case
mkdir -p $(EQ_RELEASE)/$(1)_case/changed $(EQ_RELEASE)/$(1)_case/in
cp -r $(EQ_RELEASE)/$(1)/release_new/rtl $(EQ_RELEASE)/$(1)_case/changed/
patch -s -d $(EQ_RELEASE)/$(1)_case/changed -p1 < tests/cases/eq_release/$(9)
cp $(EQ_RELEASE)/$(1)/in/release_new.v $(EQ_RELEASE)/$(1)_case/in/
$(call release_reference,$(EQ_RELEASE)/$(1)_case,changed,$(2),$(call release_sources,$(EQ_RELEASE)/$(1)_case/changed,$(2),$(RELEASE_NEW_FILES)),$(4))
$(call release_synthesize,$(EQ_RELEASE)/$(1)_case,changed,$(2),$(call release_sources,$(EQ_RELEASE)/$(1)_case/changed,$(2),$(RELEASE_NEW_FILES)),$(3),$(5),$(6),$(7))
@$(call release_job,$(EQ_RELEASE)/$(1)_case,changed_rtl,$(2),$(4),$(8),changed_ref.v,release_new.v, \
  echo "mode: replace"; echo "coarse_cells: true";)
@$(call release_job,$(EQ_RELEASE)/$(1)_case,registers,$(2),$(4),$(8),release_new.v,changed.v, \
  echo "registers: paired";)
@( $(call release_run,$(EQ_RELEASE)/$(1)_case,changed_rtl); test $$status -eq 1 ) > $(EQ_RELEASE)/$(1)_case/run.log 2>&1; \
  changed=$$?; \
  ( $(call release_run,$(EQ_RELEASE)/$(1)_case,registers); \
    sed -n 's/.*\(diagnosis: points that differ.*\)/\1/p' registers.out | cut -c 1-200; \
    python3 $(CURDIR)/scripts/eco_registers.py compare --report registers.json --exit-code $$status \
    --expected /dev/null ) >> $(EQ_RELEASE)/$(1)_case/run.log 2>&1; \
  registers=$$?; cat $(EQ_RELEASE)/$(1)_case/run.log; test $$changed -eq 0 && test $$registers -ne 0
while IFS= read -r line; do \
  grep -q -F "$$line" $(EQ_RELEASE)/$(1)_case/run.log || { echo "missing: $$line"; exit 1; }; \
done < tests/cases/eq_release/expected_$(1).txt
endef

test-eq-release: test-eq-release-lane test-eq-release-top

# The lane's active value set no longer loads at the epoch.
test-eq-release-lane: eq-release-lane-inputs
	$(call release_case,lane,c2c_lane,,$(RELEASE_LANE_LIBS),$(CHECK_LIB_DIR)/fakeram_256x64.lib, \
	  $(RELEASE_LANE_LEFS),$(LANE_KEEP),clk,lane_active_enable.patch)

# The top's 256x64 SRAMs take an edge only on writes.
test-eq-release-top: eq-release-top-inputs
	$(call release_case,top,susak_c2c,c2c_lane,$(RELEASE_TOP_LIBS), \
	  $(CHECK_LIB_DIR)/fakeram_256x64.lib $(CHECK_LIB_DIR)/fakeram7_128x64.lib $(abspath $(RELEASE_LANE_VIEW)), \
	  $(RELEASE_TOP_LEFS),$(TOP_KEEP),clk ring_clk,top_sram_enable.patch)
