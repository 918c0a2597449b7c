# FORMAL
# Each proof runs on copies of the RTL units it names. The prove task must
# pass and every cover must be reached, so that a proof is not empty.
.PHONY: tstat-formal

FORMAL_DIR = $(BUILD)/formal
FORMAL_TIMEOUT ?= 3600

# $(call formal_run,NAME,FILES,SBY)
define formal_run
rm -rf $(FORMAL_DIR)/$(1)
mkdir -p $(FORMAL_DIR)/$(1)
cp $(2) $(3) $(FORMAL_DIR)/$(1)/
@cd $(FORMAL_DIR)/$(1) && timeout $(FORMAL_TIMEOUT) sby -j 2 -f $(notdir $(3)) prove cover > sby.log 2>&1; \
  status=$$?; grep -E 'summary: +(engine|failed|reached|unreached)|DONE' sby.log; \
  echo "formal exit code $$status"; test $$status -eq 0
endef

# TSTAT counters and their read through the bridge
tstat-formal:
	$(call formal_run,tstat,$(addprefix rtl/,c2c_pkg.sv c2c_sync.sv trk_stat.sv ring_bridge.sv) formal/tstat/tstat_formal.sv,formal/tstat/tstat.sby)
