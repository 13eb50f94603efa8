# UNIT BENCHES
# The design's ingress FIFO runs beside the release 1.1 FIFO, with the reset rules added since, on
# the same traffic. The whole bench runs at the nominal clocks once per seed, then the worst burst
# alone at longer core periods, where beats held back are reported and not judged. The double burst,
# two spectra with the specified gap of 32 rx cycles between them, also runs at 8.8 ns, and once with
# no gap at the nominal clocks, which is outside the specified traffic and only reported. A last run
# puts synchronizers that take changing bits a cycle late at random into both FIFOs, which a pointer
# code with more than one changing bit per step does not survive. The FIFOs then no longer run in
# step, so they are not compared there. Another FIFO can take the design's place with
# INGRESS_FIFO_SOURCE, its depth, and INGRESS_FIFO_SCAN=0 for a FIFO without scan_en (release 1.1).
# A FIFO whose tready is still high at an rx edge while rst_core_n is low fails, as those of releases
# 1.1 to 3.1 do.
UNIT_BUILD          := $(BUILD)/unit/ingress_fifo
INGRESS_FIFO_SOURCE ?= rtl/remote_pair/ingress_fifo.sv
INGRESS_FIFO_DEPTH  ?= 24
INGRESS_FIFO_SCAN   ?= 1
UNIT_SEEDS          ?= 1 2 3
UNIT_CORE_PERIODS   ?= 8.5106 8.6 8.7 8.8
UNIT_DOUBLE_PERIOD  ?= 8.8

INGRESS_FIFO_FILES   = $(CELL_MODELS) $(filter-out rtl/common/sram_%,$(COMMON_RTL)) $(INGRESS_FIFO_SOURCE) \
                       tb/unit/reference/ingress_fifo_v1_1.sv tb/unit/tb_ingress_fifo.sv
INGRESS_FIFO_JITTER  = $(subst rtl/common/synchronizer.sv,tb/unit/synchronizer_jitter.sv,$(INGRESS_FIFO_FILES))
INGRESS_FIFO_DEFINES = $(if $(filter 0,$(INGRESS_FIFO_SCAN)),INGRESS_FIFO_WITHOUT_SCAN)
INGRESS_FIFO_SUMMARY = 'lowered tready|held back .* bursts|fill at most [0-9]* [0-9]*$$|beats checked|not judged|passed, |FAILED'

# $(1) run folder, $(2) seed, $(3) plusargs, $(4) files
define ingress_fifo_run
mkdir -p $(1); printf '%s\n' $(4) > $(1)/files.f; \
$(call simulate_unit,$(1)/files.f,tb_ingress_fifo,$(2),$(INGRESS_FIFO_DEFINES),+design_depth=$(INGRESS_FIFO_DEPTH) $(3)) \
    > $(1)/sim.log 2>&1; status=$$?; \
echo "$(1):"; grep -E $(INGRESS_FIFO_SUMMARY) $(1)/sim.log; \
grep -q '^tb_ingress_fifo: [0-9]* passed, 0 failed$$' $(1)/sim.log && test $$status -eq 0 \
    || { grep -m 20 -i 'error\|fatal' $(1)/sim.log; exit 1; }
endef

unit-benches: $(INGRESS_FIFO_FILES) tb/unit/synchronizer_jitter.sv
	@test -f $(INGRESS_FIFO_SOURCE) || { echo "$(INGRESS_FIFO_SOURCE) is missing"; exit 1; }
	@rm -rf $(UNIT_BUILD)
	@for seed in $(UNIT_SEEDS); do \
	    $(call ingress_fifo_run,$(UNIT_BUILD)/seed$$seed,$$seed,,$(INGRESS_FIFO_FILES)) || exit 1; \
	done
	@for period in $(UNIT_CORE_PERIODS); do \
	    $(call ingress_fifo_run,$(UNIT_BUILD)/core$$period,1,+tests=burst +core_period=$$period,$(INGRESS_FIFO_FILES)) \
	        || exit 1; \
	done
	@$(call ingress_fifo_run,$(UNIT_BUILD)/double_core$(UNIT_DOUBLE_PERIOD),1,+tests=double_burst \
	    +core_period=$(UNIT_DOUBLE_PERIOD) +spectrum_gap=32,$(INGRESS_FIFO_FILES))
	@$(call ingress_fifo_run,$(UNIT_BUILD)/double_gap0,1,+tests=double_burst +spectrum_gap=0,$(INGRESS_FIFO_FILES))
	@for seed in $(UNIT_SEEDS); do \
	    $(call ingress_fifo_run,$(UNIT_BUILD)/jitter$$seed,$$seed,+no_compare,$(INGRESS_FIFO_JITTER)) || exit 1; \
	done

# The same bench built by the second simulator, one seed at the nominal clocks.
unit-benches-verilator: $(INGRESS_FIFO_FILES)
	@rm -rf $(UNIT_BUILD)/verilator && mkdir -p $(UNIT_BUILD)/verilator
	@printf '%s\n' $(INGRESS_FIFO_FILES) > $(UNIT_BUILD)/verilator/files.f
	@$(call verilate_unit,$(UNIT_BUILD)/verilator/files.f,tb_ingress_fifo,$(UNIT_BUILD)/verilator/model,$(INGRESS_FIFO_DEFINES)) \
	    > $(UNIT_BUILD)/verilator/build.log 2>&1 || { tail -20 $(UNIT_BUILD)/verilator/build.log; exit 1; }
	@$(call run_verilated_unit,$(UNIT_BUILD)/verilator/model,tb_ingress_fifo,1,+design_depth=$(INGRESS_FIFO_DEPTH)) \
	    > $(UNIT_BUILD)/verilator/sim.log 2>&1; status=$$?; \
	grep -E $(INGRESS_FIFO_SUMMARY) $(UNIT_BUILD)/verilator/sim.log; \
	grep -q '^tb_ingress_fifo: [0-9]* passed, 0 failed$$' $(UNIT_BUILD)/verilator/sim.log && test $$status -eq 0 \
	    || { grep -m 20 -i 'error\|fatal' $(UNIT_BUILD)/verilator/sim.log; exit 1; }

.PHONY: unit-benches unit-benches-verilator

# COMPARISON BENCH
# The partition runs beside its release 1.1 RTL on one stimulus, and every output is compared in
# every cycle. The reference is made from git by tb/unit/reference/make_reference.sh. The second
# run adds an ingress reset during a capture. Sign-off runs the same bench as an extra bench.
COMPARE_BUILD   := $(BUILD)/unit/remote_pair_compare
COMPARE_RUNS    ?= 1 2:+ingress_reset 3
COMPARE_FILES    = $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS)) $(SRAM_CORE_MODELS) \
                   $(filter-out rtl/common/sram_1p_512x64.sv,$(COMMON_RTL)) $(REMOTE_PAIR_RTL) \
                   $(sort $(wildcard tb/unit/reference/remote_pair_v1_1/*.sv)) tb/unit/tb_remote_pair_compare.sv

unit-compare: $(COMPARE_FILES)
	@test -n "$(wildcard tb/unit/reference/remote_pair_v1_1/remote_pair_v1_1.sv)" \
	    || { echo "the release 1.1 reference is missing"; exit 1; }
	@rm -rf $(COMPARE_BUILD) && mkdir -p $(COMPARE_BUILD)
	@printf '%s\n' $(COMPARE_FILES) > $(COMPARE_BUILD)/files.f
	@for run in $(COMPARE_RUNS); do \
	    seed=$${run%%:*}; plusargs=$$(echo "$$run" | sed -n 's/^[0-9]*://p'); log=$(COMPARE_BUILD)/seed$$seed.log; \
	    $(call simulate_unit,$(COMPARE_BUILD)/files.f,tb_remote_pair_compare,$$seed,,+seed=$$seed $$plusargs) \
	        > $$log 2>&1; status=$$?; \
	    echo "$$log:"; grep '^tb_remote_pair_compare:' $$log; \
	    test "$$(tail -1 $$log)" = "BENCH PASS" && test $$status -eq 0 \
	        || { grep -m 20 -i 'error\|fatal\|BENCH FAIL' $$log; exit 1; }; \
	done

.PHONY: unit-compare

# RX RESET TESTS
# rx_reset_alone asserts rst_rx_n alone at swept offsets after the last write and after the drain,
# with synchronizers that take a changing bit a cycle late, and judges every pop. rx_reset_skew
# does the same with the reset reaching each FIFO's rx side and core side up to 3.0 ns apart,
# core_active resolving a cycle late at random and the pointers past row 7. Every seed must pass.
RX_RESET_BUILD := $(BUILD)/unit/rx_reset
RX_RESET_SEEDS ?= 1 2 3 4
RX_RESET_TESTS := rx_reset_alone rx_reset_skew
RX_RESET_FILES  = $(CELL_MODELS) $(filter-out rtl/common/sram_% rtl/common/synchronizer.sv,$(COMMON_RTL)) \
                  tb/unit/synchronizer_jitter.sv rtl/remote_pair/ingress_fifo.sv tb/unit/reference/ingress_fifo_v1_1.sv \
                  tb/unit/tb_ingress_fifo.sv

rx-reset: $(RX_RESET_FILES)
	@rm -rf $(RX_RESET_BUILD)
	@for seed in $(RX_RESET_SEEDS); do \
	    for test in $(RX_RESET_TESTS); do \
	        run=$(RX_RESET_BUILD)/$$test/seed$$seed; \
	        ( $(call ingress_fifo_run,$$run,$$seed,+tests=$$test +no_compare,$(RX_RESET_FILES)) ); \
	        status=$$?; grep -E '^rx_reset_skew: (rx resets|late core_active|write pointer)' $$run/sim.log; \
	        test $$status -eq 0 || exit 1; \
	    done; \
	done

.PHONY: rx-reset
