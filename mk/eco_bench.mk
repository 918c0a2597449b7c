# ECO 1 BENCH EXPECTATIONS
# The patched bench compares the TSTAT counts with the patched model's list
# of rises, exp_tstat.hex, which is copied into each scenario folder beside
# the frozen files. The frozen bench does not read it. Every other file that
# the patched model writes must equal the frozen model's, so the two benches
# run the same scenarios.
.PHONY: eco-vectors eco-model-test

ECO_SCENARIOS = workload pitch_ends track flat slew gaps regions
ECO_CASES = $(ECO_SRC)/tests/cases

eco-vectors: vectors eco-src
	rm -rf $(ECO_CASES)
	cd $(ECO_SRC) && python3 -m model.gen_vectors > gen_vectors.log
	for name in $(ECO_SCENARIOS); do \
	  for file in tests/cases/$$name/*.hex; do \
	    [ $$(basename $$file) = exp_tstat.hex ] || cmp $$file $(ECO_CASES)/$$name/$$(basename $$file) || exit 1; \
	  done; \
	  cp $(ECO_CASES)/$$name/exp_tstat.hex tests/cases/$$name/ || exit 1; \
	done

eco-model-test: eco-vectors
	cd $(ECO_SRC) && python3 -m pytest -q model/tests
