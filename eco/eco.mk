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

# SYNTHESIS OF THE PATCHED TOP
# The same script and settings as the top of release 1.0. Its netlist is the reference of the ECO's
# equivalence checks and the source of the cells that the ECO brings in.
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_TOP_RTL  = $(addprefix $(ECO_SRC)/,$(TROMSO_UIH_RTL) rtl/remote_pair/remote_pair.sv $(COMMON_RTL))

$(ECO_SYNTH)/tromso_uih.v: $(ECO_SRC)/applied constraints/tromso_uih_func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=tromso_uih SYNTH_DIR=$(ECO_SYNTH) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(ECO_TOP_RTL)" SYNTH_SDC=constraints/tromso_uih_func.sdc \
	SYNTH_MACRO_LIBS="$(call sram_libs,$(TOP_SRAMS))" SYNTH_MACRO_LEFS="$(call sram_lefs,$(TOP_SRAMS))" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="remote_pair" \
	$(SYNTHESIZE) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)/tromso_uih.v

.PHONY: eco-synth
