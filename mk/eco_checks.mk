# ECO 1 FORMAL
# The TSTAT counters and their read through the bridge, proved on the patched
# copies of the counter unit and the bridge with the harness in eco/formal.
# The prove task must pass and every cover must be reached, so that the
# proof is not empty.
.PHONY: eco-formal

ECO_FORMAL = $(ECO_DIR)/formal
ECO_FORMAL_FILES = $(addprefix $(ECO_SRC)/rtl/,c2c_pkg.sv c2c_sync.sv trk_stat.sv ring_bridge.sv) \
  eco/formal/tstat_formal.sv eco/formal/tstat.sby
ECO_FORMAL_TIMEOUT ?= 3600

eco-formal: eco-src
	rm -rf $(ECO_FORMAL)
	mkdir -p $(ECO_FORMAL)
	cp $(ECO_FORMAL_FILES) $(ECO_FORMAL)/
	@cd $(ECO_FORMAL) && timeout $(ECO_FORMAL_TIMEOUT) sby -j 2 -f tstat.sby prove cover > sby.log 2>&1; \
	  status=$$?; grep -E 'summary: +(engine|failed|reached|unreached)|DONE' sby.log; \
	  echo "formal exit code $$status"; test $$status -eq 0
