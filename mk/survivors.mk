# SURVIVING MUTANTS
# Proofs and checks of the surviving mutants, each on copies of the units in
# rtl/ taken at make time. survivors runs every proof and check as the design
# stands. survivors-mutants runs them with a mutation that each must catch,
# and fails where one passes.
.PHONY: survivors survivors-mutants survivor-input survivor-bridge survivor-crossing survivor-linebuf \
  survivor-clkctl

SURVIVORS = $(BUILD)/survivors
SURVIVOR_SOURCES := formal/survivors
SURVIVOR_TIMEOUT ?= 900
SURVIVOR_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call survivor_copy,FOLDER,HARNESS,FILES) starts a fresh run folder.
define survivor_copy
rm -rf $(1)
mkdir -p $(1)
cp $(SURVIVOR_SOURCES)/$(2)_formal.sv $(SURVIVOR_SOURCES)/$(2).sby $(addprefix rtl/,$(3)) $(1)/
cat rtl/models/ICG*.sv > $(1)/icg_models.sv
endef

# $(call survivor_mutate,FOLDER,UNIT,MUTATION[,SUFFIX])
survivor_mutate = python3 $(SURVIVOR_SOURCES)/mutate.py --mutation $(3) --module $(2) --suffix '$(4)' \
  rtl/$(2).sv $(1)/$(2)$(4).sv

# $(call survivor_state,FOLDER,UNIT,FILES,INCLUDE) lists the unit's registers,
# which both copies of a miter hold equal in their start state.
define survivor_state
cd $(1) && yosys -q -l state.log -p 'read_slang $(3) --top $(2); proc; flatten; write_json $(2).json'
python3 $(SURVIVOR_SOURCES)/registers.py --json $(1)/$(2).json --module $(2) --gold u_gold --dut u_dut > $(1)/$(4)
endef

# $(call survivor_run,FOLDER,SBY,TASKS,EXPECT) passes when the run ends as
# expected: pass, or fail on an assertion with a trace. An error, a time-out
# or an unreached cover is never taken for either.
define survivor_run
@cd $(1) && timeout $(SURVIVOR_TIMEOUT) sby -j 2 -f $(2) $(3) > sby.log 2>&1; status=$$?; \
  grep -E 'summary: +(engine|reached|unreached)|Assert failed|DONE' sby.log; \
  echo "$(1): exit code $$status, $(4) expected"; \
  if [ "$(4)" = pass ]; then test $$status -eq 0; \
  else test $$status -eq 2 && grep -q 'Assert failed' sby.log; fi
endef

# LANE INPUT, MUTANT 94
# Proof that close_single stuck at 0 is not seen at the unit's outputs under
# the 16-beat row rule.
INPUT_MUTATION ?= close_single_stuck
INPUT_EXPECT ?= pass
INPUT_TASKS ?= prove cover

survivor-input:
	$(call survivor_copy,$(SURVIVORS)/input_$(INPUT_MUTATION),input,c2c_pkg.sv lane_input.sv)
	$(call survivor_mutate,$(SURVIVORS)/input_$(INPUT_MUTATION),lane_input,$(INPUT_MUTATION),_dut)
	$(call survivor_state,$(SURVIVORS)/input_$(INPUT_MUTATION),lane_input,c2c_pkg.sv lane_input.sv,input_state.svh)
	$(call survivor_run,$(SURVIVORS)/input_$(INPUT_MUTATION),input.sby,$(INPUT_TASKS),$(INPUT_EXPECT))

# RING BRIDGE, MUTANTS 95 AND 4
# The proof that the response taken one ring edge early is the same response,
# and the check of the crossing rule that the acknowledge must not toggle with
# the response.
BRIDGE_MUTATION ?= take_inverted
BRIDGE_EXPECT ?= pass
BRIDGE_TASKS ?= prove cover
CROSSING_MUTATION ?= none
CROSSING_EXPECT ?= pass
BRIDGE_FILES := c2c_pkg.sv c2c_sync.sv ring_bridge.sv

survivor-bridge:
	$(call survivor_copy,$(SURVIVORS)/bridge_$(BRIDGE_MUTATION),bridge,$(BRIDGE_FILES))
	$(call survivor_mutate,$(SURVIVORS)/bridge_$(BRIDGE_MUTATION),ring_bridge,$(BRIDGE_MUTATION),_dut)
	$(call survivor_state,$(SURVIVORS)/bridge_$(BRIDGE_MUTATION),ring_bridge,$(BRIDGE_FILES),bridge_state.svh)
	$(call survivor_run,$(SURVIVORS)/bridge_$(BRIDGE_MUTATION),bridge.sby,$(BRIDGE_TASKS),$(BRIDGE_EXPECT))

survivor-crossing:
	$(call survivor_copy,$(SURVIVORS)/crossing_$(CROSSING_MUTATION),bridge,$(BRIDGE_FILES))
	$(call survivor_mutate,$(SURVIVORS)/crossing_$(CROSSING_MUTATION),ring_bridge,$(CROSSING_MUTATION),_dut)
	$(call survivor_state,$(SURVIVORS)/crossing_$(CROSSING_MUTATION),ring_bridge,$(BRIDGE_FILES),bridge_state.svh)
	$(call survivor_run,$(SURVIVORS)/crossing_$(CROSSING_MUTATION),bridge.sby,crossing,$(CROSSING_EXPECT))

# LINE BUFFER, MUTANTS 0 AND 30
# The proof holds the near ring empty after a clear and forbids a refetch of a
# word that a slot holds. The refetch task proves the second alone, since a
# near_valid mutant fails the first as well.
LINEBUF_MUTATION ?= none
LINEBUF_EXPECT ?= pass
LINEBUF_TASKS ?= prove cover

survivor-linebuf:
	$(call survivor_copy,$(SURVIVORS)/linebuf_$(LINEBUF_MUTATION),linebuf,c2c_pkg.sv c2c_icg.sv c2c_sram_256x64.sv)
	cp $(SURVIVOR_SOURCES)/sram_free.sv $(SURVIVORS)/linebuf_$(LINEBUF_MUTATION)/
	$(call survivor_mutate,$(SURVIVORS)/linebuf_$(LINEBUF_MUTATION),lane_linebuf,$(LINEBUF_MUTATION))
	$(call survivor_run,$(SURVIVORS)/linebuf_$(LINEBUF_MUTATION),linebuf.sby,$(LINEBUF_TASKS),$(LINEBUF_EXPECT))

# DATAPATH CLOCK GATE, MUTANTS 19 AND 24
# CLKCTL_UNIT names the unit that takes the mutation.
CLKCTL_MUTATION ?= none
CLKCTL_UNIT ?= lane_clkctl
CLKCTL_EXPECT ?= pass
CLKCTL_TASKS ?= prove cover

survivor-clkctl:
	$(call survivor_copy,$(SURVIVORS)/clkctl_$(CLKCTL_MUTATION),clkctl,c2c_icg.sv lane_clkctl.sv)
	$(call survivor_mutate,$(SURVIVORS)/clkctl_$(CLKCTL_MUTATION),$(CLKCTL_UNIT),$(CLKCTL_MUTATION))
	$(call survivor_run,$(SURVIVORS)/clkctl_$(CLKCTL_MUTATION),clkctl.sby,$(CLKCTL_TASKS),$(CLKCTL_EXPECT))

survivors: survivor-input survivor-bridge survivor-crossing survivor-linebuf survivor-clkctl

# Every proof must fail on a mutant that is seen at its unit's ports, and
# every check on the survivor that it stands for.
survivors-mutants:
	$(SURVIVOR_MAKE) survivor-input INPUT_MUTATION=close_in_row_inverted INPUT_EXPECT=fail INPUT_TASKS=prove
	$(SURVIVOR_MAKE) survivor-bridge BRIDGE_MUTATION=take_busy_inverted BRIDGE_EXPECT=fail BRIDGE_TASKS=prove
	$(SURVIVOR_MAKE) survivor-crossing CROSSING_MUTATION=ack_in_data CROSSING_EXPECT=fail
	$(SURVIVOR_MAKE) survivor-linebuf LINEBUF_MUTATION=near_valid_inverted LINEBUF_EXPECT=fail LINEBUF_TASKS=prove
	$(SURVIVOR_MAKE) survivor-linebuf LINEBUF_MUTATION=near_valid_inverted LINEBUF_EXPECT=fail LINEBUF_TASKS=refetch
	$(SURVIVOR_MAKE) survivor-linebuf LINEBUF_MUTATION=near_tag_inverted LINEBUF_EXPECT=fail LINEBUF_TASKS=refetch
	$(SURVIVOR_MAKE) survivor-clkctl CLKCTL_MUTATION=hold_bit_inverted CLKCTL_EXPECT=fail CLKCTL_TASKS=prove
	$(SURVIVOR_MAKE) survivor-clkctl CLKCTL_MUTATION=scan_pin_inverted CLKCTL_UNIT=c2c_icg CLKCTL_EXPECT=fail \
	  CLKCTL_TASKS=prove
