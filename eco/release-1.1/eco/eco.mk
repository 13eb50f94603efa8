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

# PATCH
# Derived from the patched netlist and the routed 1.0 top. Registers outside the register file must
# come out equal, or the derivation stops.
ECO_PATCH_INPUTS := $(ECO_SYNTH)/tromso_uih.v $(TOP)/fill.odb $(TOP_FINAL)/tromso_uih.v $(TOP_FINAL)/tromso_uih.def \
                    flow/lib/eco_patch.py

$(ECO_BUILD)/eco.patch: $(ECO_PATCH_INPUTS)
	python3 flow/lib/eco_patch.py --routed $(TOP_FINAL)/tromso_uih.v --new $(ECO_SYNTH)/tromso_uih.v \
	    --def $(TOP_FINAL)/tromso_uih.def --liberty $(SLOW_CELLS) \
	    --lef $(RP_VIEWS)/remote_pair.lef $(call sram_lefs,$(TOP_SRAMS)) \
	    --constant scan_en=0 scan_mode=0 --ignore-output 'scan_out*' --scope 'u_register_file.*' \
	    --scan-flop sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
	    --patch $@.part --summary $(ECO_BUILD)/eco_patch.summary > $(ECO_BUILD)/eco_patch.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/eco_patch.log; exit 1; }
	mv $@.part $@

eco-patch: $(ECO_BUILD)/eco.patch

# ECO STAGE
# The start is the filled 1.0 top, copied so that the ECO never writes into the 1.0 build.
ECO_FINAL := $(ECO_BUILD)/final

$(ECO_BUILD)/start.odb: $(TOP)/fill.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/eco.hash: FORCE $(ECO_BUILD)/start.odb $(ECO_BUILD)/eco.patch
	@$(STAMP) $@ $(TOP_FLOW_COMMON) $(TOP_SCENES) flow/tromso_uih/eco.tcl $(ECO_BUILD)/start.odb \
	    $(ECO_BUILD)/eco.patch $(TOP)/reports/scan_chains.rpt

$(ECO_BUILD)/fill.odb: $(ECO_BUILD)/eco.hash
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_BLOCK=tromso_uih FLOW_BUILD=$(ECO_BUILD) FLOW_ABSTRACT=$(RP_VIEWS) FLOW_ECO_PATCH=$(ECO_BUILD)/eco.patch \
	FLOW_ECO_CHAINS=$(TOP)/reports/scan_chains.rpt \
	$(TOP_LAYOUT) flow/tromso_uih/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -40 $(ECO_BUILD)/logs/eco.log; exit 1; }

eco: $(ECO_BUILD)/fill.odb

.PHONY: eco-patch eco

# ECO GDS
$(ECO_FINAL)/tromso_uih.gds: $(ECO_BUILD)/fill.odb $(RP_FINAL)/remote_pair.gds flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	    $(ECO_FINAL)/tromso_uih.def $(@:.gds=.part.gds) tromso_uih '$(GDS_EMPTY_ALLOWED)' \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(call sram_lefs,$(TOP_SRAMS)) $(abspath $(RP_VIEWS)/remote_pair.lef) \
	    --gds $(TOP_GDS_CELLS) > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@

eco-final: $(ECO_FINAL)/tromso_uih.gds

.PHONY: eco-final

# EQUIVALENCE
# The ECO top against the patched RTL, with the partitions as boxes, scan held off and the scan
# outputs left out.
ECO_EQUIV_LIBS = $(SLOW_CELLS) $(call sram_libs,$(TOP_SRAMS) $(PARTITION_SRAMS))

eco-equiv: $(ECO_BUILD)/fill.odb $(ECO_SYNTH)/tromso_uih.v
	EQUIV_SOURCES="$(ECO_TOP_RTL)" EQUIV_STAGES=$(ECO_SYNTH)/stages EQUIV_BLACKBOXES=remote_pair \
	$(EQUIVALENCE) $(ECO_BUILD)/equiv $(ECO_SYNTH)/reference.v $(ECO_FINAL)/tromso_uih.v tromso_uih \
	    "clk_core clk_rx clk_apb scan_clk" "$(ECO_EQUIV_LIBS)" "scan_out"

.PHONY: eco-equiv
