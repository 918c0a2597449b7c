# CLOCK GATE PROOFS
# Each proof runs on copies of the RTL beside the release 1.2 forms of the
# units, taken from git and renamed. A mutant is applied to a copy and counts
# only when its proof ends in FAIL, so an error or a time-out never kills one.
.PHONY: gates-formal gates-formal-mutants

GATES_DIR = $(BUILD)/formal/gates
GATES_BASE ?= 790ab6d
GATES_TIMEOUT ?= 600
GATES_JOBS ?= 4
GATES_OWN := $(wildcard formal/gates/*.sv formal/gates/*.v formal/gates/*.sby)
# Release 1.6 ignores a load of the held generation in the cycle of a commit.
# The same rule is given to release 1.2's unit, so the proof compares the
# gates alone.
COEF_RULE := s/^  assign update = load_q \&\& (gen_q == gen_now);$$/  assign update = load_q \&\& (gen_q == gen_now) \&\& !commit;/
GATES_RTL := $(addprefix rtl/,c2c_pkg.sv c2c_icg.sv c2c_sram_256x64.sv c2c_sram_128x64.sv lane_linebuf.sv lane_coef.sv) \
  rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv

# $(call gates_sources,DIR)
define gates_sources
rm -rf $(1)
mkdir -p $(1)
cp $(GATES_OWN) $(GATES_RTL) $(1)/
git show $(GATES_BASE):rtl/c2c_sram_256x64.sv | sed 's/^module c2c_sram_256x64 /module c2c_sram_256x64_ungated /' > $(1)/c2c_sram_256x64_ungated.sv
git show $(GATES_BASE):rtl/c2c_sram_128x64.sv | sed 's/^module c2c_sram_128x64 /module c2c_sram_128x64_ungated /' > $(1)/c2c_sram_128x64_ungated.sv
git show $(GATES_BASE):rtl/lane_linebuf.sv | sed 's/^module lane_linebuf$$/module lane_linebuf_ungated/; s/^  c2c_sram_256x64 /  c2c_sram_256x64_ungated /' > $(1)/lane_linebuf_ungated.sv
git show $(GATES_BASE):rtl/lane_coef.sv | sed 's/^module lane_coef$$/module lane_coef_ungated/; $(COEF_RULE)' > $(1)/lane_coef_ungated.sv
grep -q '^module c2c_sram_256x64_ungated ' $(1)/c2c_sram_256x64_ungated.sv
grep -q '^module c2c_sram_128x64_ungated ' $(1)/c2c_sram_128x64_ungated.sv
test $$(grep -c '^module lane_linebuf_ungated$$\|^  c2c_sram_256x64_ungated ' $(1)/lane_linebuf_ungated.sv) -eq 9
grep -q '^module lane_coef_ungated$$' $(1)/lane_coef_ungated.sv
grep -q -x '  assign update = load_q && (gen_q == gen_now) && !commit;' $(1)/lane_coef_ungated.sv
endef

# $(call gates_sby,DIR,SBY,TASKS) passes only when every task passes.
define gates_sby
@cd $(1) && timeout $(GATES_TIMEOUT) sby -j $(GATES_JOBS) -f $(2) $(3) > $(basename $(2)).log 2>&1; \
  status=$$?; grep -E 'summary: +(succ|engine|  failed|  reached|unreached|  [a-z_]+\._witness_)|DONE' $(basename $(2)).log; \
  echo "$(2) exit code $$status"; test $$status -eq 0
endef

# PROOFS
gates-formal:
	$(call gates_sources,$(GATES_DIR)/proof)
	$(call gates_sby,$(GATES_DIR)/proof,sram.sby,prove_256 prove_128 cover_256 cover_128)
	$(call gates_sby,$(GATES_DIR)/proof,slot.sby,prove_guarded prove_bare cover)
	$(call gates_sby,$(GATES_DIR)/proof,linebuf.sby,prove cover)
	$(call gates_sby,$(GATES_DIR)/proof,coef.sby,prove cover)

# MUTANTS
# name, sed script, files it edits, proof and task
# The lane_coef mutants of a shut or late gate also drop the edge counts
# from the harness, so that the comparison of outputs and registers alone
# must kill them.
GATES_MUTANTS := \
  sram256_en_low:bank_en_low:c2c_sram_256x64.sv:sram.sby:prove_256 \
  sram256_en_late:bank_en_late:c2c_sram_256x64.sv:sram.sby:prove_256 \
  sram256_en_high:bank_en_high:c2c_sram_256x64.sv:sram.sby:prove_256 \
  sram128_en_late:bank_en_late:c2c_sram_128x64.sv:sram.sby:prove_128 \
  sram256_no_latch:cell_no_latch:cell_icgx2.sv+cell_icgx3.sv:sram.sby:prove_256 \
  slot_en_low:icg_en_low:c2c_icg.sv:slot.sby:prove_guarded \
  slot_bare_in_shift:bare_in_shift:slot_gate_formal.sv:slot.sby:prove_bare \
  linebuf_far_en_low:far_slot_en_low:lane_linebuf.sv:linebuf.sby:prove \
  linebuf_wdata_en_low:wdata_en_low:lane_linebuf.sv:linebuf.sby:prove \
  linebuf_bank_en_late:bank_en_late:c2c_sram_256x64.sv:linebuf.sby:prove \
  coef_held_en_low:held_en_low:lane_coef.sv+coef_gate_formal.sv:coef.sby:prove \
  coef_shadow_no_commit:shadow_no_commit:lane_coef.sv+coef_gate_formal.sv:coef.sby:prove \
  coef_active_no_reset:active_no_reset:lane_coef.sv+coef_gate_formal.sv:coef.sby:prove \
  coef_active_en_late:active_en_late:lane_coef.sv+coef_gate_formal.sv:coef.sby:prove \
  coef_held_en_open:held_en_open:lane_coef.sv:coef.sby:prove \
  coef_held_bare:held_bare:lane_coef.sv:coef.sby:prove \
  coef_held_no_cover:held_en_low:lane_coef.sv:coef.sby:cover

gates_field = $(word $(2),$(subst :, ,$(1)))

# The sed script must change every file it names, so that a mutant whose
# pattern no longer matches the RTL fails here instead of passing unmutated.
define gates_mutant_rule
gates-mutant-$(call gates_field,$(1),1):
	$$(call gates_sources,$(GATES_DIR)/mutant_$(call gates_field,$(1),1))
	@cd $(GATES_DIR)/mutant_$(call gates_field,$(1),1) && for file in $(subst +, ,$(call gates_field,$(1),3)); do \
	  sed -f $(CURDIR)/formal/gates/mutants/$(call gates_field,$(1),2).sed $$$$file > $$$$file.mutant; \
	  if cmp -s $$$$file $$$$file.mutant; then echo "$(call gates_field,$(1),1): $$$$file unchanged"; exit 1; fi; \
	  mv $$$$file.mutant $$$$file; done
	@cd $(GATES_DIR)/mutant_$(call gates_field,$(1),1) && timeout $(GATES_TIMEOUT) sby -j $(GATES_JOBS) \
	  -f $(call gates_field,$(1),4) $(call gates_field,$(1),5) > mutant.log 2>&1; status=$$$$?; \
	  grep -E 'summary: +(  failed|succ|unreached|  [a-z_]+\._witness_)|DONE' mutant.log; \
	  if [ $$$$status -eq 2 ]; then echo "$(call gates_field,$(1),1): killed"; \
	  else echo "$(call gates_field,$(1),1): not killed (exit code $$$$status)"; exit 1; fi
endef

$(foreach mutant,$(GATES_MUTANTS),$(eval $(call gates_mutant_rule,$(mutant))))

gates-formal-mutants: $(foreach mutant,$(GATES_MUTANTS),gates-mutant-$(call gates_field,$(mutant),1))
