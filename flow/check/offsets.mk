# SCHEDULED OFFSET PATHS
# The SRAM paths that a scheduled offset would move, timed flat across both levels on the balanced
# trees of the sign-off runs. Each loop is a name and the SRAM that it reads and writes, in every
# partition.
OFFSET_LOOPS    ?= average u_average.u_macro peak u_peak.u_macro
OFFSET_SESSIONS := func-slow func-fast shift-slow shift-fast

flat-offset-paths: $(addprefix flat-offset-paths-,$(OFFSET_SESSIONS))
	@for session in $(OFFSET_SESSIONS); do echo "$$session:" $$(cat $(FLAT)/offsets/$$session/figures.txt); done

flat-offset-paths-%: THREADS = 1
flat-offset-paths-%:
	@mkdir -p $(FLAT)/offsets/$*
	@rm -f $(FLAT)/offsets/$*/figures.txt
	FLOW_MODE=$(word 1,$(subst -, ,$*)) FLOW_CORNER=$(word 2,$(subst -, ,$*)) FLOW_REPORTS=$(FLAT)/offsets/$* \
	FLOW_OFFSET_LOOPS="$(OFFSET_LOOPS)" $(FLAT_ENV) $(call flat_session,flow/check/offset_paths.tcl,$(FLAT)/offsets/$*)

.PHONY: flat-offset-paths
