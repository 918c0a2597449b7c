# BASE LAYERS
# Both levels carry spare cells so that a later change can be made in metal
# and vias alone. That change rebuilds the last release, and the rebuilt
# placement must equal the released base layers before any metal is edited,
# because a tool update or another thread count can move cells. Each level's
# placement is therefore committed as a digest of its final DEF.
.PHONY: base-digest release-digest check-base test-check-base

BASE_RELEASE := 1.6
BASE_LEVELS := c2c_lane susak_c2c
BASE_LAYOUTS := $(foreach level,$(BASE_LEVELS),$(BUILD)/$(level)/final/6_final.gds)
BASE_DIGEST := python3 scripts/base_digest.py

base-digest: $(BASE_LAYOUTS)
	for level in $(BASE_LEVELS); do \
	  $(BASE_DIGEST) write --level $$level --def $(BUILD)/$$level/final/6_final.def \
	    --output $(BUILD)/$$level/base_digest.txt --list $(BUILD)/$$level/base_list.txt \
	    --generator "make base-digest" || exit 1; \
	done

# Run once by the release. The instance lists stay in the build folder, where
# a later mismatch in the same folder can name the instances that moved.
release-digest: $(BASE_LAYOUTS)
	for level in $(BASE_LEVELS); do \
	  $(BASE_DIGEST) write --level $$level --def $(BUILD)/$$level/final/6_final.def \
	    --output doc/$${level}_$(BASE_RELEASE)_base.txt --list $(BUILD)/$$level/base_release_list.txt \
	    --generator "make release-digest" || exit 1; \
	done

# Both levels are compared before the result is given, and a level whose
# digest is missing fails.
check-base: $(BASE_LAYOUTS)
	@status=0; for level in $(BASE_LEVELS); do \
	  $(BASE_DIGEST) compare --level $$level --def $(BUILD)/$$level/final/6_final.def \
	    --digest doc/$${level}_$(BASE_RELEASE)_base.txt --reference-list $(BUILD)/$$level/base_release_list.txt \
	    --list $(BUILD)/$$level/base_check_list.txt || status=1; \
	done; exit $$status

# The built lane with one cell moved a site (54 nm) east must fail against a
# digest of the unmoved lane, which itself must pass. The moved cell is the
# first by name that is neither tap, fill, spare nor block. Its own FAIL line
# is built from its name, and the expected file holds the others. A DEF cut
# short inside its components and a missing digest must also fail.
BASE_CASE = $(BUILD)/base_case
BASE_CASE_DEF = $(BUILD)/c2c_lane/final/6_final.def

test-check-base: $(BUILD)/c2c_lane/final/6_final.gds
	rm -rf $(BASE_CASE)
	mkdir -p $(BASE_CASE)
	$(BASE_DIGEST) write --level c2c_lane --def $(BASE_CASE_DEF) --output $(BASE_CASE)/digest.txt \
	  --list $(BASE_CASE)/list.txt --generator "make test-check-base"
	$(BASE_DIGEST) compare --level c2c_lane --def $(BASE_CASE_DEF) --digest $(BASE_CASE)/digest.txt \
	  --reference-list $(BASE_CASE)/list.txt

	awk '!/^#/ && $$2 ~ /_ASAP7_75t_/ && $$2 !~ /^(TAPCELL|FILLER|DECAP)/ && $$1 !~ /^spare_/ {print $$1; exit}' \
	  $(BASE_CASE)/list.txt > $(BASE_CASE)/moved_name.txt
	test -s $(BASE_CASE)/moved_name.txt
	MOVED="$$(cat $(BASE_CASE)/moved_name.txt)" awk '$$1 == "UNITS" && $$2 == "DISTANCE" {site = $$4 * 54 / 1000} \
	  $$1 == "-" && $$2 == ENVIRON["MOVED"] { \
	    if (!site) exit 1; \
	    for (i = 4; i < NF; i++) if ($$i == "(") {$$(i + 1) += site; break} \
	  } \
	  {print}' $(BASE_CASE_DEF) > $(BASE_CASE)/moved.def
	test $$(diff $(BASE_CASE_DEF) $(BASE_CASE)/moved.def | grep -c '^>') -eq 1
	status=0; $(BASE_DIGEST) compare --level c2c_lane --def $(BASE_CASE)/moved.def --digest $(BASE_CASE)/digest.txt \
	  --reference-list $(BASE_CASE)/list.txt > $(BASE_CASE)/moved.log 2>&1 || status=$$?; \
	  cat $(BASE_CASE)/moved.log; test $$status -eq 1
	sed 's/^/FAIL: c2c_lane instance /; s/$$/: location differs/' $(BASE_CASE)/moved_name.txt \
	  | cat tests/cases/base_digest/expected.txt - > $(BASE_CASE)/expected.txt
	grep '^FAIL:' $(BASE_CASE)/moved.log | diff - $(BASE_CASE)/expected.txt

	sed '/^END COMPONENTS/,$$d' $(BASE_CASE_DEF) > $(BASE_CASE)/cut.def
	status=0; $(BASE_DIGEST) compare --level c2c_lane --def $(BASE_CASE)/cut.def --digest $(BASE_CASE)/digest.txt \
	  2> $(BASE_CASE)/cut.log || status=$$?; cat $(BASE_CASE)/cut.log; test $$status -eq 2
	grep -q 'the file is cut short' $(BASE_CASE)/cut.log
	status=0; $(BASE_DIGEST) compare --level c2c_lane --def $(BASE_CASE_DEF) --digest $(BASE_CASE)/none.txt \
	  2> $(BASE_CASE)/none.log || status=$$?; cat $(BASE_CASE)/none.log; test $$status -eq 2
	grep -q 'no such digest' $(BASE_CASE)/none.log
