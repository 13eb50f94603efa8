# RX RESET TEST IN THE MAIN BENCH
# The main testbench's rx_reset_alone test on the whole top, with synchronizers that take a changing
# bit a cycle late in the ingress FIFOs and nowhere else, since the other crossings of the top are
# not tested for it. eco-rx-reset-top runs the patched sources, where every seed must pass.
# eco-rx-reset-top-base runs the same patched bench on the released 2.0 RTL and passes only if every
# seed shows the stale entry. It prints the first failure of each seed.
ECO_RX_RESET_TOP_BUILD := $(BUILD)/eco_top/rx_reset
ECO_RX_RESET_TOP_BENCH  = $(addprefix $(ECO_SRC)/,tb/synchronizer_jitter_fifo.sv model/tromso_model.sv \
                          tb/tb_tromso_support.sv tb/tb_tromso_uih.sv)
ECO_RX_RESET_TOP_RTL    = $(filter-out %/rtl/common/synchronizer.sv rtl/common/synchronizer.sv,$(1))
ECO_RX_RESET_TOP_FILES  = $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS) $(TOP_SRAMS)) $(SRAM_CORE_MODELS) \
                          $(call ECO_RX_RESET_TOP_RTL,$(1)) $(ECO_RX_RESET_TOP_BENCH)
ECO_RX_RESET_TOP_SOURCES = $(COMMON_RTL) $(REMOTE_PAIR_RTL) $(TROMSO_UIH_RTL)

# $(1) run folder, $(2) seed, $(3) files
define eco_rx_reset_top_run
mkdir -p $(1); printf '%s\n' $(3) > $(1)/files.f; \
$(call simulate_unit,$(1)/files.f,tb_tromso_uih,$(2),,+test=rx_reset_alone +seed=$(2)) > $(1)/sim.log 2>&1; \
echo $$? > $(1)/status
endef

eco-rx-reset-top: $(ECO_SRC)/applied
	@rm -rf $(ECO_RX_RESET_TOP_BUILD)/patched
	@for seed in $(ECO_RX_RESET_SEEDS); do \
	    run=$(ECO_RX_RESET_TOP_BUILD)/patched/seed$$seed; \
	    $(call eco_rx_reset_top_run,$$run,$$seed,$(call ECO_RX_RESET_TOP_FILES,$(addprefix $(ECO_SRC)/,$(ECO_RX_RESET_TOP_SOURCES)))); \
	    echo "seed $$seed: $$(grep -m 1 'rx_reset_alone: ' $$run/sim.log | sed 's/^ *[0-9]* //')"; \
	    if test "$$(cat $$run/status)" -eq 0 && test "$$(tail -1 $$run/sim.log)" = "BENCH PASS" \
	        && ! grep -q 'MISMATCH\|BENCH FAIL' $$run/sim.log; then \
	        echo "seed $$seed: $$(grep -m 1 ' comparisons, ' $$run/sim.log)"; \
	    else \
	        echo "seed $$seed FAILED, exit $$(cat $$run/status):"; grep -m 5 'MISMATCH\|BENCH FAIL\|error' $$run/sim.log; \
	        exit 1; \
	    fi; \
	done

eco-rx-reset-top-base: $(ECO_SRC)/applied
	@rm -rf $(ECO_RX_RESET_TOP_BUILD)/base
	@for seed in $(ECO_RX_RESET_SEEDS); do \
	    run=$(ECO_RX_RESET_TOP_BUILD)/base/seed$$seed; \
	    $(call eco_rx_reset_top_run,$$run,$$seed,$(call ECO_RX_RESET_TOP_FILES,$(ECO_RX_RESET_TOP_SOURCES))); \
	    grep -q ' comparisons, ' $$run/sim.log || { echo "seed $$seed: the bench did not finish"; tail -5 $$run/sim.log; exit 1; }; \
	    echo "seed $$seed: $$(grep -m 1 'rx_reset_alone: ' $$run/sim.log | sed 's/^ *[0-9]* //')"; \
	    echo "seed $$seed: $$(grep -m 1 'MISMATCH' $$run/sim.log)"; \
	    grep -q 'MISMATCH.*stale entry' $$run/sim.log || { echo "seed $$seed: no stale entry on the released RTL"; exit 1; }; \
	done

.PHONY: eco-rx-reset-top eco-rx-reset-top-base
