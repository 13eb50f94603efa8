# FOUR-STATE BENCH
# Every run of the main testbench at both levels, on the RTL, in the four-state simulator. A memory
# word that no write has reached reads as unknown there, where the sign-off command's two-state runs
# give it a value, so a test that compares undefined data fails here. A run passes when its last
# line is BENCH PASS, the log holds no mismatch, and the simulator exits with 0, which it does not
# after an $error or a failed assertion.
FOUR_STATE_BUILD   := $(BUILD)/four_state
FOUR_STATE_JOBS    ?= 4
FOUR_STATE_THREADS ?= 2
FOUR_STATE_LEVELS  ?= remote_pair tromso_uih
FOUR_STATE_FILES    = $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS) $(TOP_SRAMS)) $(SRAM_CORE_MODELS) \
                    $(COMMON_RTL) $(REMOTE_PAIR_RTL) $(TROMSO_UIH_RTL) model/tromso_model.sv tb/tb_tromso_support.sv \
                    tb/tb_tromso_uih.sv
FOUR_STATE_RUNS    := python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                    [print(design["clocks"][0]["period_ns"], run) for run in design["bench"]["plusargs"]]'

bench-four-state: $(FOUR_STATE_FILES) $(foreach level,$(FOUR_STATE_LEVELS),designs/$(level).json)
	@rm -rf $(FOUR_STATE_BUILD) && mkdir -p $(FOUR_STATE_BUILD)
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_BUILD)/files.f
	@for level in $(FOUR_STATE_LEVELS); do \
	    $(FOUR_STATE_RUNS) designs/$$level.json | awk -v level=$$level '{ print level, NR, $$0 }' || exit 1; \
	done > $(FOUR_STATE_BUILD)/runs.txt
	@test -s $(FOUR_STATE_BUILD)/runs.txt || { echo "no bench runs in designs/*.json"; exit 1; }
	@xargs -P $(FOUR_STATE_JOBS) -L 1 sh -c 'level=$$1; number=$$2; period=$$3; shift 3; \
	    $(MAKE) -s --no-print-directory four-state-run THREADS=$(FOUR_STATE_THREADS) LEVEL=$$level NUMBER=$$number PERIOD=$$period PLUSARGS="$$*"' run \
	    < $(FOUR_STATE_BUILD)/runs.txt > $(FOUR_STATE_BUILD)/summary.txt; status=$$?; \
	sort -k1,1 -k3n $(FOUR_STATE_BUILD)/summary.txt; \
	passed=$$(grep -c ' comparisons, 0 mismatches$$' $(FOUR_STATE_BUILD)/summary.txt); \
	echo "$$passed of $$(wc -l < $(FOUR_STATE_BUILD)/runs.txt) runs passed"; \
	test $$status -eq 0 && test $$passed -eq $$(wc -l < $(FOUR_STATE_BUILD)/runs.txt)

# One run, with the level, run number, core period and plusargs as variables
four-state-run:
	@log=$(FOUR_STATE_BUILD)/$(LEVEL).run$(NUMBER).log; \
	$(call simulate,$(FOUR_STATE_BUILD)/files.f,tb_tromso_uih) $(PLUSARGS) +period_ns=$(PERIOD) > $$log 2>&1; status=$$?; \
	if test $$status -eq 0 && test "$$(tail -1 $$log)" = "BENCH PASS" && ! grep -q 'MISMATCH\|BENCH FAIL' $$log; then \
	    echo "$(LEVEL) run $(NUMBER) ($(PLUSARGS)): $$(grep -m1 ' comparisons, ' $$log)"; \
	else \
	    echo "$(LEVEL) run $(NUMBER) ($(PLUSARGS)) FAILED, exit $$status: $$(grep -m3 'MISMATCH\|BENCH FAIL' $$log | tr '\n' ' ')"; \
	    exit 1; \
	fi

.PHONY: bench-four-state four-state-run

# RX RESET TEST IN THE MAIN BENCH
# The main testbench's rx_reset_alone test on the whole top, with synchronizers that take a changing
# bit a cycle late in the ingress FIFOs and nowhere else, since the other crossings of the top are
# not tested for it. Every seed must pass; the first line of the test's tally is printed.
RX_RESET_TOP_BUILD := $(BUILD)/bench/rx_reset
RX_RESET_TOP_SEEDS ?= 1 2 3 4
RX_RESET_TOP_FILES  = $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS) $(TOP_SRAMS)) $(SRAM_CORE_MODELS) \
                      $(filter-out rtl/common/synchronizer.sv,$(COMMON_RTL) $(REMOTE_PAIR_RTL) $(TROMSO_UIH_RTL)) \
                      tb/synchronizer_jitter_fifo.sv model/tromso_model.sv tb/tb_tromso_support.sv tb/tb_tromso_uih.sv

rx-reset-top: $(RX_RESET_TOP_FILES) designs/tromso_uih.json
	@rm -rf $(RX_RESET_TOP_BUILD)
	@period=$$(python3 -c 'import json; print(json.load(open("designs/tromso_uih.json"))["clocks"][0]["period_ns"])'); \
	for seed in $(RX_RESET_TOP_SEEDS); do \
	    run=$(RX_RESET_TOP_BUILD)/seed$$seed; mkdir -p $$run; printf '%s\n' $(RX_RESET_TOP_FILES) > $$run/files.f; \
	    $(call simulate_unit,$$run/files.f,tb_tromso_uih,$$seed,,+test=rx_reset_alone +seed=$$seed +period_ns=$$period) \
	        > $$run/sim.log 2>&1; status=$$?; \
	    echo "seed $$seed: $$(grep -m 1 'rx_reset_alone: ' $$run/sim.log | sed 's/^ *[0-9]* //')"; \
	    if test $$status -eq 0 && test "$$(tail -1 $$run/sim.log)" = "BENCH PASS" \
	        && ! grep -q 'MISMATCH\|BENCH FAIL' $$run/sim.log; then \
	        echo "seed $$seed: $$(grep -m 1 ' comparisons, ' $$run/sim.log)"; \
	    else \
	        echo "seed $$seed FAILED, exit $$status:"; grep -m 5 'MISMATCH\|BENCH FAIL\|error' $$run/sim.log; \
	        exit 1; \
	    fi; \
	done

.PHONY: rx-reset-top
