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
