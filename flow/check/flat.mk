# FLAT CHECKS
# Both levels timed as one design from a pair of whole sign-off runs, which each time their own level
# alone. Every session runs on one thread, so four fit side by side (make -j4).
PARTITION_SIGNOFF ?= $(BUILD)/signoff/remote_pair.full
TOP_SIGNOFF       ?= $(BUILD)/signoff/tromso_uih.full
FLAT_CONSTRAINTS  ?= constraints
FLAT              := $(BUILD)/flat

FLAT_ENV = FLOW_BUILD=$(CHECK_TOP) FLOW_ABSTRACT=$(RP_VIEWS) \
           FLOW_TOP_RUN=$(TOP_SIGNOFF) FLOW_PARTITION_RUN=$(PARTITION_SIGNOFF) FLOW_CONSTRAINTS=$(FLAT_CONSTRAINTS)

# $(1) script, $(2) session folder; a failed session shows its FAIL lines, or the end of its log
flat_session = $(LAYOUT) $(1) > $(2)/session.log 2>&1 \
               || { grep -h '^FAIL' $(2)/session.log || tail -20 $(2)/session.log; exit 1; }

# TIMING
# Capture mode is timed as the shift mode with scan_en low (flow/check/flat_design.tcl).
FLAT_TIMING_SESSIONS := func-slow func-typ func-fast shift-slow shift-typ shift-fast capture-slow capture-typ capture-fast

flat-timing: $(addprefix flat-timing-,$(FLAT_TIMING_SESSIONS))
	@for session in $(FLAT_TIMING_SESSIONS); do echo "$$session:" $$(cat $(FLAT)/timing/$$session/figures.txt); done

flat-timing-%: THREADS = 1
flat-timing-%:
	@mkdir -p $(FLAT)/timing/$*
	FLOW_MODE=$(word 1,$(subst -, ,$*)) FLOW_CORNER=$(word 2,$(subst -, ,$*)) FLOW_REPORTS=$(FLAT)/timing/$* \
	$(FLAT_ENV) $(call flat_session,flow/check/flat_timing.tcl,$(FLAT)/timing/$*)

.PHONY: flat-timing

# CLOCKS
# The limits of the specification's clock plan. The offset table is read from the specification. In
# shift the scan clock is measured over the three trees together, and each tree on its own.
CLOCK_INSERTION_LIMITS ?= clk_core 5.1 clk_rx 4.6 clk_apb 2.7
CLOCK_PARTITION_LIMITS ?= clk_core 2.7
CLOCK_SKEW_LIMIT       ?= 0.6
OFFSET_LIMIT           ?= 1.0
OFFSET_TOLERANCE       ?= 0.15
OFFSET_TABLE           ?= doc/spec.rst
FLAT_CLOCK_SESSIONS    := func-slow func-typ func-fast shift-slow shift-typ shift-fast

flat-clock: $(addprefix flat-clock-,$(FLAT_CLOCK_SESSIONS))
	@for session in $(FLAT_CLOCK_SESSIONS); do echo "$$session:" $$(cat $(FLAT)/clock/$$session/figures.txt); \
	    cat $(FLAT)/clock/$$session/offsets.txt; done

flat-clock-%: THREADS = 1
flat-clock-%:
	@mkdir -p $(FLAT)/clock/$*
	FLOW_MODE=$(word 1,$(subst -, ,$*)) FLOW_CORNER=$(word 2,$(subst -, ,$*)) FLOW_REPORTS=$(FLAT)/clock/$* \
	FLOW_INSERTION_LIMITS="$(CLOCK_INSERTION_LIMITS)" FLOW_PARTITION_LIMITS="$(CLOCK_PARTITION_LIMITS)" \
	FLOW_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) FLOW_OFFSET_LIMIT=$(OFFSET_LIMIT) FLOW_OFFSET_TOLERANCE=$(OFFSET_TOLERANCE) \
	FLOW_OFFSET_TABLE=$(OFFSET_TABLE) $(FLAT_ENV) $(call flat_session,flow/check/clock_flat.tcl,$(FLAT)/clock/$*)

# HOLD CELL AREA
# The final database of each level, as the flow left it; nothing is rebuilt here.
HOLD_AREA_LIMIT ?= 10
HOLD_AREA_STAGE ?= fill
block_build      = $(if $(filter tromso_uih,$(1)),$(CHECK_TOP),$(BUILD)/$(1))

hold-area: hold-area-remote_pair hold-area-tromso_uih

hold-area-%: THREADS = 1
hold-area-%:
	@mkdir -p $(FLAT)/hold/$*
	FLOW_BLOCK=$* FLOW_BUILD=$(call block_build,$*) FLOW_ABSTRACT=$(RP_VIEWS) FLOW_DB=$(call block_build,$*)/$(HOLD_AREA_STAGE).odb \
	FLOW_REPORTS=$(FLAT)/hold/$* FLOW_HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) \
	$(call flat_session,flow/check/hold_area.tcl,$(FLAT)/hold/$*)

.PHONY: flat-clock hold-area

# HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and the SDC of each
# mode and corner, from what the flow and the sign-off runs left; nothing is rebuilt here. The
# partition's LEF and Liberty are its views for the top, and the top's are written here, one corner a
# session. The netlist (physical cells left out) and the SPEF files are the sign-off run's own export
# and extraction of the final layout, so the run must be newer than that layout.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_SPEF    := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_SDC_DIR  = $(FLAT)/handoff/sdc
HANDOFF_PARTITION_FINAL ?= $(RP_FINAL)
HANDOFF_PARTITION_DB    ?= $(RP)/$(RP_VIEW_STAGE).odb

# $(1) block; the written SDC of every mode and corner
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(1)_$(mode)_$(corner).sdc))

# $(1) block, $(2) its sign-off run, $(3) its final folder
define handoff_copy
@for file in $(3)/$(1).gds $(3)/$(1).def $(2)/layout/final.v $(call handoff_sdcs,$(1)); do \
    test -r $$file || { echo "FAIL missing input $$file"; exit 1; }; done
@for pair in $(HANDOFF_SPEF); do spef=$(2)/parasitics/$${pair#*:}.spef; \
    test -r $$spef || { echo "FAIL missing input $$spef"; exit 1; }; \
    test ! $(3)/$(1).def -nt $$spef || { echo "FAIL $$spef is older than $(3)/$(1).def"; exit 1; }; \
    cp $$spef $(HANDOFF)/$(1)/$(1)_$${pair%%:*}.spef; done
cp $(3)/$(1).gds $(call handoff_sdcs,$(1)) $(HANDOFF)/$(1)/
cp $(2)/layout/final.v $(HANDOFF)/$(1)/$(1).v
endef

handoff: handoff-remote_pair handoff-tromso_uih
	@for block in remote_pair tromso_uih; do (cd $(HANDOFF)/$$block && sha256sum * > SHA256SUMS); \
	    echo "$(HANDOFF)/$$block:"; ls $(HANDOFF)/$$block; done

handoff-remote_pair: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-remote_pair-$(mode)-$(corner)))
	rm -rf $(HANDOFF)/remote_pair
	@mkdir -p $(HANDOFF)/remote_pair
	@for file in $(RP_VIEWS)/remote_pair.lef $(foreach corner,$(HANDOFF_CORNERS),$(RP_VIEWS)/remote_pair_$(corner).lib); do \
	    test -r $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	    test ! $(HANDOFF_PARTITION_DB) -nt $$file || { echo "FAIL $$file is older than $(HANDOFF_PARTITION_DB)"; exit 1; }; done
	cp $(RP_VIEWS)/remote_pair.lef $(foreach corner,$(HANDOFF_CORNERS),$(RP_VIEWS)/remote_pair_$(corner).lib) $(HANDOFF)/remote_pair/
	$(call handoff_copy,remote_pair,$(PARTITION_SIGNOFF),$(HANDOFF_PARTITION_FINAL))

handoff-tromso_uih: $(addprefix handoff-view-,$(HANDOFF_CORNERS)) \
                    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-tromso_uih-$(mode)-$(corner)))
	$(call handoff_copy,tromso_uih,$(TOP_SIGNOFF),$(CHECK_TOP_FINAL))

# The views are written into a fresh folder, so the slow session clears it first.
handoff-view-typ handoff-view-fast: handoff-view-slow

handoff-view-%: THREADS = 1
handoff-view-%:
	@test -r $(CHECK_TOP)/fill.odb || { echo "FAIL missing input $(CHECK_TOP)/fill.odb"; exit 1; }
	@if [ $* = slow ]; then rm -rf $(HANDOFF)/tromso_uih; fi
	@mkdir -p $(HANDOFF)/tromso_uih $(FLAT)/handoff
	FLOW_BLOCK=tromso_uih FLOW_BUILD=$(CHECK_TOP) FLOW_STAGE=fill FLOW_CORNER=$* FLOW_ABSTRACT=$(RP_VIEWS) \
	FLOW_HANDOFF=$(HANDOFF)/tromso_uih FLOW_SCRATCH=$(FLAT)/handoff \
	$(LAYOUT) flow/lib/handoff.tcl > $(FLAT)/handoff/$*.log 2>&1 || { tail -20 $(FLAT)/handoff/$*.log; exit 1; }

# SDC of each block, mode and corner (remote_pair-func-slow), written in plain SDC on the final DEF
# and the sign-off extraction of that corner, in OpenROAD's timer, which places the port delays
# against the same reference registers as sign-off. The port delays name the reference pin that
# the sign-off procedures pick at each corner, and the partition's ingress delays change with the
# corner, so one file cannot serve all three.
handoff_sdc_part = $(word $(1),$(subst -, ,$*))
handoff_sdc_run  = $(if $(filter tromso_uih,$(1)),$(TOP_SIGNOFF),$(PARTITION_SIGNOFF))
handoff_sdc_def  = $(if $(filter tromso_uih,$(1)),$(CHECK_TOP_FINAL),$(HANDOFF_PARTITION_FINAL))/$(1).def
HANDOFF_SDC_TIMER ?= openroad -no_init -no_splash -threads 1 -exit

handoff-sdc-%: THREADS = 1
handoff-sdc-%:
	@mkdir -p $(HANDOFF_SDC_DIR)
	@spef=$(call handoff_sdc_run,$(call handoff_sdc_part,1))/parasitics/$(word 2,$(subst :, ,$(filter $(call handoff_sdc_part,3):%,$(HANDOFF_SPEF)))).spef; \
	database=$(call handoff_sdc_def,$(call handoff_sdc_part,1)); \
	for file in $$database $$spef; do test -r $$file || { echo "FAIL missing input $$file"; exit 1; }; done; \
	test ! $$database -nt $$spef || { echo "FAIL $$spef is older than $$database"; exit 1; }
	FLOW_BLOCK=$(call handoff_sdc_part,1) FLOW_MODE=$(call handoff_sdc_part,2) FLOW_CORNER=$(call handoff_sdc_part,3) \
	FLOW_BUILD=$(call block_build,$(call handoff_sdc_part,1)) FLOW_ABSTRACT=$(RP_VIEWS) \
	FLOW_SIGNOFF=$(call handoff_sdc_run,$(call handoff_sdc_part,1)) FLOW_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	FLOW_SDC=$(HANDOFF_SDC_DIR)/$(subst -,_,$*).sdc FLOW_DEF=$(call handoff_sdc_def,$(call handoff_sdc_part,1)) \
	$(HANDOFF_SDC_TIMER) flow/lib/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$*.log 2>&1 \
	    || { grep -h '^FAIL' $(HANDOFF_SDC_DIR)/$*.log || tail -20 $(HANDOFF_SDC_DIR)/$*.log; exit 1; }

.PHONY: handoff handoff-remote_pair handoff-tromso_uih

# KIT CELL LIBERTY
# Sign-off reads the platform's cell Liberty (revision 0.1.3). The same flat timing sessions run
# once more with the kit's own cell Liberty (revision 0.1.4) in the platform folder of links that the
# top's repair and routing stages also read. A negative slack there fails the session as anywhere, and the
# figures stand in $(FLAT_KIT)/timing; the release record lists them beside the 0.1.3 figures.
FLAT_KIT     := $(BUILD)/flat_kit_liberty

$(KIT_PLATFORM)/ready: FORCE
	@rm -rf $(KIT_PLATFORM) && mkdir -p $(KIT_PLATFORM)/lib
	@for file in $(PLATFORM_DIR)/*; do test "$$(basename $$file)" = lib || ln -s $$file $(KIT_PLATFORM)/; done
	@for file in $(PLATFORM_DIR)/lib/*; do ln -s $$file $(KIT_PLATFORM)/lib/; done
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    test -r $(KIT_CELL_LIB)/sg13g2_stdcell_$$corner.lib || { echo "FAIL missing input $(KIT_CELL_LIB)/sg13g2_stdcell_$$corner.lib"; exit 1; }; \
	    ln -sf $(KIT_CELL_LIB)/sg13g2_stdcell_$$corner.lib $(KIT_PLATFORM)/lib/; done
	@touch $@

flat-timing-kit-liberty: $(KIT_PLATFORM)/ready
	$(MAKE) -k -j4 flat-timing PLATFORM_DIR=$(abspath $(KIT_PLATFORM)) FLAT=$(FLAT_KIT)

.PHONY: flat-timing-kit-liberty
