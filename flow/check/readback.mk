# HAND-OFF READ-BACK
# Each level's hand-off views, read from its hand-off folder alone by other readers than the ones
# that wrote them: GDS and LEF in KLayout, netlist, SPEF, SDC and Liberty in OpenROAD's timer.
# Every session runs on one thread, so four fit side by side (make -j4). HANDOFF may name another
# hand-off folder, and READBACK another place for the figures.
READBACK                 ?= $(FLAT)/readback
READBACK_PYTHON          ?= $(PYTHON_EXE)
READBACK_TIMER           ?= openroad -no_init -no_splash -threads 1 -exit
READBACK_LAYERS          ?= $(PLATFORM_DIR)/sg13g2.lyp
READBACK_SUPPLIES        ?= VDD VSS
READBACK_SLACK_TOLERANCE ?= 0.005
READBACK_BLOCKS          := remote_pair tromso_uih
READBACK_SESSIONS        := $(foreach block,$(READBACK_BLOCKS),$(foreach session,func-slow func-fast shift-slow shift-fast,$(block)-$(session)))

# $(1) is the word of the session name (block-mode-corner) that is wanted
readback_part       = $(word $(1),$(subst -, ,$*))
readback_srams      = $(if $(filter tromso_uih,$(1)),$(TOP_SRAMS),$(PARTITION_SRAMS))
readback_partitions = $(if $(filter tromso_uih,$(1)),remote_pair)
readback_signoff    = $(if $(filter tromso_uih,$(1)),$(TOP_SIGNOFF),$(PARTITION_SIGNOFF))

# $(1) session folder; a session passes only with exit 0, no FAIL line and its figures written
readback_result = > $(1)/session.log 2>&1; status=$$?; \
                  if [ $$status -ne 0 ] || grep -q '^FAIL' $(1)/session.log || [ ! -s $(1)/figures.txt ]; then \
                      grep -h '^FAIL' $(1)/session.log || { echo "FAIL session $(1) ended with $$status"; tail -20 $(1)/session.log; }; \
                      exit 1; fi

handoff-readback: $(addprefix handoff-readback-layout-,$(READBACK_BLOCKS)) $(addprefix handoff-readback-timing-,$(READBACK_SESSIONS))
	@for block in $(READBACK_BLOCKS); do echo "layout $$block:" $$(cat $(READBACK)/layout/$$block/figures.txt); done
	@for session in $(READBACK_SESSIONS); do echo "timing $$session:" $$(cat $(READBACK)/timing/$$session/figures.txt); done

# LAYOUT VIEWS
handoff-readback-layout-%:
	@test -n "$(READBACK_PYTHON)" || { echo "FAIL no Python with the klayout module (PYTHON_EXE)"; exit 1; }
	@mkdir -p $(READBACK)/layout/$*
	@rm -f $(READBACK)/layout/$*/figures.txt
	@$(READBACK_PYTHON) flow/check/readback_layout.py --block $* --gds $(HANDOFF)/$*/$*.gds --lef $(HANDOFF)/$*/$*.lef \
	    --netlist $(HANDOFF)/$*/$*.v --layers $(READBACK_LAYERS) --supplies $(READBACK_SUPPLIES) \
	    --figures $(READBACK)/layout/$*/figures.txt $(call readback_result,$(READBACK)/layout/$*)

# TIMING VIEWS
handoff-readback-timing-%:
	@mkdir -p $(READBACK)/timing/$*
	@rm -f $(READBACK)/timing/$*/figures.txt
	@FLOW_BLOCK=$(call readback_part,1) FLOW_MODE=$(call readback_part,2) FLOW_CORNER=$(call readback_part,3) \
	FLOW_HANDOFF=$(HANDOFF) FLOW_REPORTS=$(READBACK)/timing/$* FLOW_SLACK_TOLERANCE=$(READBACK_SLACK_TOLERANCE) \
	FLOW_SRAMS="$(call readback_srams,$(call readback_part,1))" \
	FLOW_PARTITIONS="$(call readback_partitions,$(call readback_part,1))" \
	FLOW_SIGNOFF=$(call readback_signoff,$(call readback_part,1)) \
	$(READBACK_TIMER) flow/check/readback_timing.tcl $(call readback_result,$(READBACK)/timing/$*)

.PHONY: handoff-readback
