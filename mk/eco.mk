# ECO 1
# The frozen design stays as release 1.1 left it. The ECO's RTL, bench and
# model changes are patches in eco/, applied here to copies in the build
# folder, which the ECO levels and their checks read.
.PHONY: eco-src

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/* model/*.py))

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED),)

$(ECO_SRC)/patched.done: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__ $(ECO_SRC)/model/tests/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched.done
