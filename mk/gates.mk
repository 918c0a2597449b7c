# CLOCK GATE CHECKS
# Gates of the current RTL in each lane and at the top outside the lanes. A
# new c2c_icg needs a rule in tests/gate_edges/gate_edges_probes.sv and a new
# count here, and both checks fail until it has them.
GATE_LANES := 4
GATE_LANE_COUNT := 29
GATE_TOP_COUNT := 3
GATE_COUNTS = --lanes $(GATE_LANES) --lane-gates $(GATE_LANE_COUNT) --top-gates $(GATE_TOP_COUNT)

# TEST PINS
# Each level's routed netlist when its flow has run, else its synthesized one.
GATE_PINS = $(BUILD)/checks/gate_test_pins
GATE_PINS_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
gate_netlist = $(firstword $(wildcard $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.v) $(BUILD)/$(1)/synth/$(1).v)
GATE_PINS_LANE_NETLIST ?= $(call gate_netlist,c2c_lane)
GATE_PINS_TOP_NETLIST ?= $(call gate_netlist,susak_c2c)

# $(call gate_pins,NETLIST,TOP,GATES,OUT,MORE)
gate_pins = python3 scripts/gate_test_pins.py --netlist $(1) --top $(2) --gates $(3) --out $(4) \
  $(addprefix --lef ,$(GATE_PINS_LEFS)) $(5)

.PHONY: gate-test-pins test-gate-test-pins

# The top reads the lane's ports from the lane's netlist, since its own
# netlist holds the lanes as macros.
gate-test-pins:
	rm -rf $(GATE_PINS)
	mkdir -p $(GATE_PINS)
	@status=0; \
	$(call gate_pins,$(GATE_PINS_LANE_NETLIST),c2c_lane,$(GATE_LANE_COUNT),$(GATE_PINS)/c2c_lane.txt) || status=1; \
	$(call gate_pins,$(GATE_PINS_TOP_NETLIST),susak_c2c,$(GATE_TOP_COUNT),$(GATE_PINS)/susak_c2c.txt,--ports $(GATE_PINS_LANE_NETLIST)) || status=1; \
	exit $$status

# Five of the case's seven gates take their test pin from a tie cell, a
# constant, another port, a single inverter or a logic gate.
test-gate-test-pins:
	rm -rf $(GATE_PINS)_case
	mkdir -p $(GATE_PINS)_case
	! $(call gate_pins,tests/cases/gate_test_pins/bad.v,gate_pins_bad,7,$(GATE_PINS)_case/gate_pins_bad.txt) \
	  > $(GATE_PINS)_case/run.log 2>&1
	cat $(GATE_PINS)_case/run.log
	while IFS= read -r line; do \
	  grep -q -x -F "$$line" $(GATE_PINS)_case/gate_pins_bad.txt || { echo "missing: $$line"; exit 1; }; \
	done < tests/cases/gate_test_pins/expected.txt
