# RESET STATES
# The top starts from an unknown state with its clocks running, every reset is asserted for its
# minimum length, and the control outputs, the partitions' control ports and the top's control
# state must then be known. A few register reads follow. The netlist run takes the routed top with
# the routed partition in each of its four instances, as they stand in the build folder.
RESET_BUILD  := $(BUILD)/reset
RESET_STATES := python3 flow/check/reset_states.py --signals flow/check/reset_states.txt --scope tb_reset_states.dut
RESET_MODELS := $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS) $(TOP_SRAMS)) $(SRAM_CORE_MODELS)
RESET_RTL     = $(COMMON_RTL) $(REMOTE_PAIR_RTL) $(TROMSO_UIH_RTL)
RESET_NETLISTS := $(CHECK_TOP)/fill.v $(RP)/fill.v

# $(1) run folder, $(2) design files
define reset_run
printf '%s\n' $(RESET_MODELS) $(2) $(1)/top_control_state.sv tb/tb_reset_states.sv > $(1)/files.f; \
start=$$(date +%s); \
$(call simulate,$(1)/files.f,tb_reset_states) > $(1)/reset.log 2>&1; status=$$?; \
echo "simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
grep -q '^reset_states: [0-9]* passed, 0 failed$$' $(1)/reset.log && test $$status -eq 0 \
    || { grep -m 30 -i 'error\|fatal' $(1)/reset.log; tail -3 $(1)/reset.log; exit 1; }; \
grep '^reset_states:' $(1)/reset.log
endef

reset-simulation: flow/check/reset_states.py flow/check/reset_states.txt tb/tb_reset_states.sv
	@mkdir -p $(RESET_BUILD)/rtl
	$(RESET_STATES) --out $(RESET_BUILD)/rtl/top_control_state.sv
	@$(call reset_run,$(RESET_BUILD)/rtl,$(RESET_RTL))

reset-simulation-netlist: flow/check/reset_states.py flow/check/reset_states.txt tb/tb_reset_states.sv
	@for netlist in $(RESET_NETLISTS); do \
	    test -f $$netlist || { echo "$$netlist is missing: route the partition and the top first"; exit 1; }; \
	done
	@mkdir -p $(RESET_BUILD)/netlist
	$(RESET_STATES) --netlist $(firstword $(RESET_NETLISTS)) --out $(RESET_BUILD)/netlist/top_control_state.sv
	@$(call reset_run,$(RESET_BUILD)/netlist,$(RESET_NETLISTS))

.PHONY: reset-simulation reset-simulation-netlist
