# RELEASE 1.1 SOURCES
# The ECO's RTL and bench changes are patches on a copy of rtl/, tb/ and model/, so the release 1.0
# sources stay as they are and still rebuild its databases.
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f model/*.sv))

$(ECO_SRC)/inputs.hash: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_BASE)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources
