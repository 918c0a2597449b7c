# CHECKS
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS = $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_LEF_DIR = $(CHECK_PLATFORM)/lef
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM
CHECK_TECH_LEF = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS = $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_LEF_DIR)/fakeram7_128x64.lef
CHECK_LANE_LEF = $(BUILD)/c2c_lane/views/c2c_lane.lef
CHECK_LEFS = $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)
# TOP_VARIANT names the top's flow variant that the checks judge (an ECO's,
# for example).
TOP_VARIANT ?= base
check_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/$(if $(filter susak_c2c,$(1)),$(TOP_VARIANT),base)
lef_args = $(foreach lef,$(1),--lef $(lef))

# Scan and cell figures judge the final layouts unless a stage is named
# (3_place, 4_cts, 5_route), from its DEF or else from the router's database.
CHECK_STAGE ?= 6_final
LANE_CHECK_STAGE ?= $(CHECK_STAGE)
TOP_CHECK_STAGE ?= $(CHECK_STAGE)

.PHONY: eq-lane test-eq-lane eq-lane-inputs scan-lane scan-top test-scan-lane xcheck test-xcheck \
  check-cells test-check-cells test-checks

test-checks: test-eq-lane test-scan-lane test-xcheck test-bench-probes test-check-cells test-ring-timing

# LAYOUT TO DEF AND NETLIST
# $(call layout_def,LEVEL,STAGE,DEF)
define layout_def
mkdir -p $(dir $(3))
if [ -f $(call check_results,$(1))/$(2).def ]; then \
  cp $(call check_results,$(1))/$(2).def $(3); \
elif [ -f $(call check_results,$(1))/$(2).odb ]; then \
  DB=$(call check_results,$(1))/$(2).odb DEF=$(3) $(PNR) -exit -no_init -threads $(CHECK_THREADS) \
    scripts/db_to_def.tcl > $(3).log 2>&1 || { tail -n 5 $(3).log; exit 1; }; \
else \
  echo "no layout of $(1) at stage $(2)"; exit 1; \
fi
tail -c 100 $(3) | grep -q 'END DESIGN' || { echo "$(3) is cut short"; exit 1; }
endef

# $(call db_export,DB,DEF[,DONT_TOUCH]) also lists the dont-touch objects,
# which DEF does not carry.
define db_export
mkdir -p $(dir $(2))
DB=$(1) DEF=$(2) $(if $(3),DONT_TOUCH=$(3)) $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/db_to_def.tcl \
  > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }
tail -c 100 $(2) | grep -q 'END DESIGN' || { echo "$(2) is cut short"; exit 1; }
endef

# $(call db_script,SCRIPT,LOG,VARIABLES) runs a script on a database.
db_script = env $(3) $(PNR) -exit -no_init -threads $(CHECK_THREADS) $(1) > $(2) 2>&1 || { tail -n 5 $(2); exit 1; }

# $(call def_netlist,DEF,VERILOG,LEFS)
define def_netlist
DEF=$(1) VERILOG=$(2) LEFS='$(3)' timeout 600 openroad -exit -no_init scripts/def_to_verilog.tcl \
  > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }
endef

# EQUIVALENCE OF THE PLACED LANE
# The placed lane, with scan flops swapped and chains stitched, is the last
# netlist of the CI flow, and EQ_STAGE names a later one. The checker refuses paths through symbolic links
# and inputs in its working folder, so it runs in the real folder with its
# inputs in in/.
EQ_LANE = $(CHECKS)/eq_lane
EQ_STAGE ?= 3_place
EQ_WALL_S ?= 1200
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(CHECK_LIB_DIR)/fakeram_256x64.lib
EQ_LANE_LEFS = $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x64.lef

# Synthesis is run again with its inner stages kept, which guide the proof.
# The same inputs give the same netlist, and a note tells when they do not.
define eq_synthesize
mkdir -p $(EQ_LANE)/synth $(EQ_LANE)/in
rm -rf $(EQ_LANE)/in/stages
env PLATFORM_DIR=$(CHECK_PLATFORM) SYNTH_TOP=c2c_lane SYNTH_SOURCES='$(LANE_SOURCES)' \
  SYNTH_SDC=constraints/c2c_lane.sdc SYNTH_NETLIST=$(EQ_LANE)/synth/c2c_lane.v \
  SYNTH_REPORT_DIR=$(EQ_LANE)/synth/reports SYNTH_BLACKBOXES= \
  SYNTH_MACRO_LIBS=$(CHECK_LIB_DIR)/fakeram_256x64.lib SYNTH_MACRO_LEFS=$(CHECK_LEF_DIR)/fakeram_256x64.lef \
  SYNTH_KEEP_MODULES='$(LANE_KEEP)' SYNTH_THREADS=$(CHECK_THREADS) EQ_STAGES=$(abspath $(EQ_LANE))/in/stages \
  $(SYNTH) --run-record $(EQ_LANE)/synth/synth.run.json \
  -e 'rename synthesize synthesize_plain' \
  'proc synthesize {args} {synthesize_plain -stages $$::env(EQ_STAGES) {*}$$args}' \
  'source tools/synth.tcl' > $(EQ_LANE)/synth/synth.log 2>&1 || { tail -n 5 $(EQ_LANE)/synth/synth.log; exit 1; }
cmp -s $(EQ_LANE)/synth/c2c_lane.v $(call check_results,c2c_lane)/1_2_yosys.v || \
  echo "note: the placed lane comes from another synthesis, so the stages guide less"
endef

# The reference drops scan_out, which the RTL ties low. Where the findings
# name an x (a case without a default), the netlist may take either value.
define eq_reference
$(SYNTH) ref --top c2c_lane $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_LANE)/in/ref.v \
  --findings $(EQ_LANE)/findings.txt --remove-port scan_out $(LANE_SOURCES) \
  > $(EQ_LANE)/ref.log 2>&1 || { tail -n 5 $(EQ_LANE)/ref.log; exit 1; }
! grep -q '^stop' $(EQ_LANE)/findings.txt || { grep '^stop' $(EQ_LANE)/findings.txt; exit 1; }
endef

# $(call eq_job,JOB,NETLIST)
define eq_job
libraries=$$(printf "'%s', " $(EQ_LIBS)); \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_LANE)/findings.txt; then golden_x=dont_care; \
else golden_x=free; fi; \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(2)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'c2c_lane'"; \
  echo "verilog_design2_top: 'c2c_lane'"; \
  echo "liberty_files: [$${libraries%, }]"; \
  echo "mode: replace"; \
  echo "golden_x: $$golden_x"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQ_WALL_S)"; \
  echo "threads: $(CHECK_THREADS)"; \
  echo "report_json: '$(basename $(1)).json'"; \
  echo "log_file: '$(basename $(1)).log'"; } > $(EQ_LANE)/$(1)
endef

# $(call eq_run,JOB) leaves the checker's exit code in the variable status.
define eq_run
folder=$$(realpath $(EQ_LANE)) && cd $$folder && \
  timeout $$(( $(EQ_WALL_S) + 300 )) $(EQ) --config $(1) > $(basename $(1)).out 2>&1; \
  status=$$?; grep -h 'Verdict' $$folder/$(basename $(1)).out | tail -n 1 | cut -c 1-400; \
  echo "equivalence exit code $$status"
endef

eq-lane-inputs: $(BUILD)/c2c_lane/place.done
	rm -rf $(EQ_LANE)
	$(eq_synthesize)
	$(eq_reference)
	$(call layout_def,c2c_lane,$(EQ_STAGE),$(EQ_LANE)/c2c_lane.def)
	$(call def_netlist,$(EQ_LANE)/c2c_lane.def,$(EQ_LANE)/c2c_lane_layout.v,$(EQ_LANE_LEFS))

# Only exit code 0 passes. Code 1 is a difference, and 2 is no answer
# within the budget.
eq-lane: eq-lane-inputs
	python3 scripts/netlist_edit.py --input $(EQ_LANE)/c2c_lane_layout.v --output $(EQ_LANE)/in/net.v \
	  --top c2c_lane --remove-output scan_out
	@$(call eq_job,job.yaml,net.v)
	@$(call eq_run,job.yaml); test $$status -eq 0

# One gate on the path to res_valid changes function, so the proof must
# find a difference (exit code 1).
test-eq-lane: eq-lane-inputs
	python3 scripts/netlist_edit.py --input $(EQ_LANE)/c2c_lane_layout.v --output $(EQ_LANE)/in/changed.v \
	  --top c2c_lane --remove-output scan_out --edits tests/cases/eq_lane/changed_gate.txt \
	  $(call lef_args,$(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x64.lef)
	@$(call eq_job,job_changed.yaml,changed.v)
	@$(call eq_run,job_changed.yaml); test $$status -eq 1

# SCAN SHIFT
# The kit's cell models are RVT only. The LVT and SLVT cells have the same
# functions, so the simulated copy of a netlist names the RVT ones.
SCAN_TIMEOUT ?= 1200
SCAN_MODELS = $(addprefix $(CHECK_PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v) $(CHECK_PLATFORM)/verilog/fakeram_256x64.v \
  rtl/models/fakeram7_128x64.sv

# $(call scan_run,FOLDER,TOP,NETLISTS,CHAINS,CLOCKS,CHAIN_CLOCKS,DEFINES)
# The trace and the shift both run, so a broken chain shows in each, and
# the check passes only when both pass.
define scan_run
python3 scripts/scan_chains.py $(foreach netlist,$(3),--netlist $(netlist)) --top $(2) \
  $(call lef_args,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)) --clocks $(5) --chains $(4) --chain-clock $(6) \
  --parameters $(1)/scan_params.svh > $(1)/chains.txt 2>&1; \
trace=$$?; cat $(1)/chains.txt; \
for netlist in $(3); do \
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $$netlist > $(1)/sim_$$(basename $$netlist) || exit 1; \
done; \
timeout $(SCAN_TIMEOUT) $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify $(7) \
  -I$(1) --top scan_tb $(SCAN_MODELS) $(addprefix $(1)/sim_,$(notdir $(3))) tests/scan/scan_tb.sv \
  > $(1)/sim.log 2>&1; \
sim=$$?; grep -v '^warning:' $(1)/sim.log | tail -n $$(( $(4) + 4 )); \
python3 scripts/sim_verdict.py --log $(1)/sim.log --exit-code $$sim --pass-line 'SCAN PASS' && test $$trace -eq 0
endef

scan-lane:
	rm -rf $(CHECKS)/scan_lane
	$(call layout_def,c2c_lane,$(LANE_CHECK_STAGE),$(CHECKS)/scan_lane/c2c_lane.def)
	$(call def_netlist,$(CHECKS)/scan_lane/c2c_lane.def,$(CHECKS)/scan_lane/c2c_lane.v,$(CHECK_LEFS))
	@$(call scan_run,$(CHECKS)/scan_lane,c2c_lane,$(CHECKS)/scan_lane/c2c_lane.v,4,clk,0-3=clk,)

# The lanes' chains 0 to 15 run through the lane netlist, four times.
SCAN_TOP_NETLISTS = $(CHECKS)/scan_top/c2c_lane.v $(CHECKS)/scan_top/susak_c2c.v
scan-top:
	rm -rf $(CHECKS)/scan_top
	$(call layout_def,c2c_lane,$(LANE_CHECK_STAGE),$(CHECKS)/scan_top/c2c_lane.def)
	$(call layout_def,susak_c2c,$(TOP_CHECK_STAGE),$(CHECKS)/scan_top/susak_c2c.def)
	$(call def_netlist,$(CHECKS)/scan_top/c2c_lane.def,$(CHECKS)/scan_top/c2c_lane.v,$(CHECK_LEFS))
	$(call def_netlist,$(CHECKS)/scan_top/susak_c2c.def,$(CHECKS)/scan_top/susak_c2c.v,$(CHECK_LEFS) $(CHECK_LANE_LEF))
	@$(call scan_run,$(CHECKS)/scan_top,susak_c2c,$(SCAN_TOP_NETLISTS),19,clk ring_clk,0-17=clk 18=ring_clk,-DSCAN_TOP)

# The placed lane with scan_in[0] and scan_in[1] swapped at their loads
SCAN_CASE = $(CHECKS)/scan_case
test-scan-lane: $(BUILD)/c2c_lane/place.done
	rm -rf $(SCAN_CASE)
	mkdir -p $(SCAN_CASE)
	$(call def_netlist,$(call check_results,c2c_lane)/3_place.def,$(SCAN_CASE)/c2c_lane_layout.v,$(CHECK_LEFS))
	python3 scripts/netlist_edit.py --input $(SCAN_CASE)/c2c_lane_layout.v --output $(SCAN_CASE)/c2c_lane.v \
	  --top c2c_lane --edits tests/cases/scan_lane/swapped_inputs.txt
	! ( $(call scan_run,$(SCAN_CASE),c2c_lane,$(SCAN_CASE)/c2c_lane.v,4,clk,0-3=clk,) ) > $(SCAN_CASE)/run.log 2>&1
	cat $(SCAN_CASE)/run.log
	grep -F -x -f tests/cases/scan_lane/expected.txt $(SCAN_CASE)/run.log | diff - tests/cases/scan_lane/expected.txt

# UNKNOWN VALUES AFTER RESET
# The bench's xcheck run, in four states, judges every output after reset.
XCHECK_TIMEOUT ?= 600
# The design description whose RTL and bench the simulations take (the ECO
# levels' own for the patched copies)
BENCH_DESIGN ?= design.json

# $(call xcheck_run,FOLDER,EXTRA_FILES,EXTRA_TOPS)
define xcheck_run
python3 scripts/bench_files.py --design $(BENCH_DESIGN) --extra $(2) > $(1)/files.f && \
timeout $(XCHECK_TIMEOUT) $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps --seed 1 -f $(1)/files.f --top c2c_tb $(addprefix --top ,$(3)) \
  +test=xcheck +period_ns=1.0 > $(1)/sim.log 2>&1; \
sim=$$?; tail -n 3 $(1)/sim.log; \
python3 scripts/sim_verdict.py --log $(1)/sim.log --exit-code $$sim --pass-line 'BENCH PASS'
endef

xcheck: vectors
	rm -rf $(CHECKS)/xcheck
	mkdir -p $(CHECKS)/xcheck
	@$(call xcheck_run,$(CHECKS)/xcheck,,)

# Lane 0's res_sol is forced unknown once the reset has ended.
test-xcheck: vectors
	rm -rf $(CHECKS)/xcheck_case
	mkdir -p $(CHECKS)/xcheck_case
	! ( $(call xcheck_run,$(CHECKS)/xcheck_case,tests/cases/xcheck/force_x.sv,xcheck_force_x) ) \
	  > $(CHECKS)/xcheck_case/run.log 2>&1
	cat $(CHECKS)/xcheck_case/run.log
	while IFS= read -r line; do \
	  grep -q -F "$$line" $(CHECKS)/xcheck_case/sim.log || { echo "missing: $$line"; exit 1; }; \
	done < tests/cases/xcheck/expected.txt

# CELL FIGURES
# $(call cell_report,LEVEL,DEF,LEFS,LOG[,SPARES[,ECO_REPORT]])
define cell_report
openroad -python -exit scripts/cell_report.py --level $(1) --def $(2) $(call lef_args,$(3)) $(if $(5),--spares $(5)) \
  $(if $(6),--eco-report $(6)) > $(4) 2>&1; \
  report=$$?; grep -v -E '^(\[INFO|\[WARNING ORD-0039|OpenROAD |Features |This program|license|Components of)' $(4); \
  test $$report -eq 0
endef

CELLS_LANE_LEFS = $(CHECK_LEFS)
# The spare cells and their masters as the layout's insertion step listed them
spare_list = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/$(if $(filter susak_c2c,$(1)),$(TOP_VARIANT),base)/spare_cells.txt
CELLS_TOP_LEFS = $(CHECK_LEFS) $(CHECK_LANE_LEF)
CELLS_CASE_LEFS = $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS)
CELLS_CASE_TOP_LEFS = $(CELLS_CASE_LEFS) tests/cases/check_cells/lanes.lef
CELLS_CASE = $(CHECKS)/cells_case
CELLS_CASES = tests/cases/check_cells

check-cells:
	rm -rf $(CHECKS)/cells
	$(call layout_def,c2c_lane,$(LANE_CHECK_STAGE),$(CHECKS)/cells/c2c_lane.def)
	$(call layout_def,susak_c2c,$(TOP_CHECK_STAGE),$(CHECKS)/cells/susak_c2c.def)
	@status=0; \
	( $(call cell_report,c2c_lane,$(CHECKS)/cells/c2c_lane.def,$(CELLS_LANE_LEFS),$(CHECKS)/cells/c2c_lane.log,$(call spare_list,c2c_lane)) ) \
	  || status=1; \
	( $(call cell_report,susak_c2c,$(CHECKS)/cells/susak_c2c.def,$(CELLS_TOP_LEFS),$(CHECKS)/cells/susak_c2c.log,$(call spare_list,susak_c2c)) ) \
	  || status=1; \
	exit $$status

# A crowded lane of the wrong shape that lost a spare cell, a top with a
# wide channel and a cell in the other one, and an ECO'd lane whose used
# spare changed master and whose report names a spare that it lacks
test-check-cells:
	rm -rf $(CELLS_CASE)
	mkdir -p $(CELLS_CASE)
	! ( $(call cell_report,c2c_lane,tests/cases/check_cells/lane_crowded.def,$(CELLS_CASE_LEFS),$(CELLS_CASE)/lane.log,tests/cases/check_cells/lane_spares.txt) )
	! ( $(call cell_report,susak_c2c,tests/cases/check_cells/top_wide_channel.def,$(CELLS_CASE_TOP_LEFS),$(CELLS_CASE)/top.log) )
	grep '^miss:' $(CELLS_CASE)/lane.log | diff - tests/cases/check_cells/expected_lane.txt
	grep '^miss:' $(CELLS_CASE)/top.log | diff - tests/cases/check_cells/expected_top.txt
	! ( $(call cell_report,c2c_lane,$(CELLS_CASES)/lane_eco.def,$(CELLS_CASE_LEFS),$(CELLS_CASE)/eco.log,$(CELLS_CASES)/lane_spares.txt,$(CELLS_CASES)/lane_eco_report.txt) )
	grep '^miss:' $(CELLS_CASE)/eco.log | diff - $(CELLS_CASES)/expected_eco.txt
