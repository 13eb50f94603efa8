# FLAT CHECKS
# Both levels timed as one design from a pair of whole sign-off runs, which each time their own level
# alone. Every session runs on one thread, so four fit side by side (make -j4).
PARTITION_SIGNOFF ?= $(BUILD)/signoff/remote_pair.full
TOP_SIGNOFF       ?= $(BUILD)/signoff/tromso_uih.full
FLAT_CONSTRAINTS  ?= constraints
FLAT              := $(BUILD)/flat

FLAT_ENV = FLOW_BUILD=$(TOP) FLOW_ABSTRACT=$(RP_VIEWS) \
           FLOW_TOP_RUN=$(TOP_SIGNOFF) FLOW_PARTITION_RUN=$(PARTITION_SIGNOFF) FLOW_CONSTRAINTS=$(FLAT_CONSTRAINTS)

# $(1) script, $(2) session folder; a failed session shows its FAIL lines, or the end of its log
flat_session = $(LAYOUT) $(1) > $(2)/session.log 2>&1 \
               || { grep -h '^FAIL' $(2)/session.log || tail -20 $(2)/session.log; exit 1; }

# TIMING
FLAT_TIMING_SESSIONS := func-slow func-fast shift-slow shift-fast

flat-timing: $(addprefix flat-timing-,$(FLAT_TIMING_SESSIONS))
	@for session in $(FLAT_TIMING_SESSIONS); do echo "$$session:" $$(cat $(FLAT)/timing/$$session/figures.txt); done

flat-timing-%: THREADS = 1
flat-timing-%:
	@mkdir -p $(FLAT)/timing/$*
	FLOW_MODE=$(word 1,$(subst -, ,$*)) FLOW_CORNER=$(word 2,$(subst -, ,$*)) FLOW_REPORTS=$(FLAT)/timing/$* \
	$(FLAT_ENV) $(call flat_session,flow/check/flat_timing.tcl,$(FLAT)/timing/$*)

.PHONY: flat-timing

# CLOCKS
# The limits of the specification's clock plan. The offset table is read from the specification.
CLOCK_INSERTION_LIMITS ?= clk_core 5.1 clk_rx 4.6 clk_apb 2.7
CLOCK_PARTITION_LIMITS ?= clk_core 2.7
CLOCK_SKEW_LIMIT       ?= 0.6
OFFSET_LIMIT           ?= 1.0
OFFSET_TOLERANCE       ?= 0.15
OFFSET_TABLE           ?= doc/spec.rst
FLAT_CLOCK_SESSIONS    := func-slow func-fast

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

hold-area: hold-area-remote_pair hold-area-tromso_uih

hold-area-%: THREADS = 1
hold-area-%:
	@mkdir -p $(FLAT)/hold/$*
	FLOW_BLOCK=$* FLOW_BUILD=$(BUILD)/$* FLOW_ABSTRACT=$(RP_VIEWS) FLOW_DB=$(BUILD)/$*/$(HOLD_AREA_STAGE).odb \
	FLOW_REPORTS=$(FLAT)/hold/$* FLOW_HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) \
	$(call flat_session,flow/check/hold_area.tcl,$(FLAT)/hold/$*)

.PHONY: flat-clock hold-area
