# ECO SOURCES
# An ECO's RTL, bench and constraint changes are patches, eco/*.patch, on a copy of rtl/, tb/,
# model/ and constraints/, so that the released sources stay as they are and still rebuild their
# databases. Release 1.1's patches are folded into the sources of release 2.0. The present patches
# are release 2.1's, on the partition: the ingress FIFO's rx reset clear, the same change in the
# release 1.1 reference models of the comparison benches, the new tests, and the reset comments of
# the constraints.
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f tb/unit/*.sv tb/unit/reference/*.sv tb/unit/reference/*/*.sv model/*.sv constraints/*.sdc))

$(ECO_SRC)/inputs.hash: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_BASE)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/constraints
	cp -r rtl tb model constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources

# SYNTHESIS OF THE PATCHED TOP
# The same script and settings as the released top. Its netlist is the reference of the ECO's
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
# Derived from the patched netlist and the routed released top. Registers outside the register file must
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
# The start is the filled released top, copied so that the ECO never writes into its build.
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

# PARTITION ECO
# Release 2.1 on the routed and filled 2.0 partition, in metal only (flow/remote_pair/eco.tcl). The
# patched partition RTL is synthesized with the released script and settings as the reference of
# the equivalence check.
ECO_RP     := $(BUILD)/eco_remote_pair
ECO_RP_RTL  = $(addprefix $(ECO_SRC)/,$(REMOTE_PAIR_RTL) $(COMMON_RTL))

# The copy is made again whenever a patch changes, so synthesis follows the content of the patched
# partition RTL, not the copy's date.
$(ECO_RP)/synth/inputs.hash: FORCE | $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_RP_RTL) constraints/remote_pair_func.sdc tools/synth.tcl

$(ECO_RP)/synth/remote_pair.v: $(ECO_RP)/synth/inputs.hash
	@mkdir -p $(@D)
	SYNTH_TOP=remote_pair SYNTH_DIR=$(ECO_RP)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(ECO_RP_RTL)" SYNTH_SDC=constraints/remote_pair_func.sdc \
	SYNTH_MACRO_LIBS="$(call sram_libs,$(PARTITION_SRAMS))" SYNTH_MACRO_LEFS="$(call sram_lefs,$(PARTITION_SRAMS))" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="" \
	$(SYNTHESIZE) > $(ECO_RP)/synth/synth.log 2>&1 || { tail -30 $(ECO_RP)/synth/synth.log; exit 1; }

$(ECO_RP)/start.odb: $(RP)/fill.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_RP)/eco.hash: FORCE $(ECO_RP)/start.odb
	@$(STAMP) $@ $(LAYOUT_COMMON) flow/remote_pair/setup.tcl flow/lib/scenes.tcl flow/remote_pair/clock.tcl \
	    constraints/remote_pair_func.sdc constraints/remote_pair_shift.sdc flow/remote_pair/eco.tcl $(ECO_RP)/start.odb

$(ECO_RP)/fill.odb: $(ECO_RP)/eco.hash $(ECO_RP)/synth/remote_pair.v
	@mkdir -p $(ECO_RP)/logs $(ECO_RP)/reports
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(ECO_RP) \
	$(LAYOUT) flow/remote_pair/eco.tcl > $(ECO_RP)/logs/eco.log 2>&1 || { tail -40 $(ECO_RP)/logs/eco.log; exit 1; }

$(ECO_RP)/final/remote_pair.gds: $(ECO_RP)/fill.odb flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	    $(ECO_RP)/final/remote_pair.def $(@:.gds=.part.gds) remote_pair '$(GDS_EMPTY_ALLOWED)' \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(PARTITION_SRAMS)) \
	    --gds $(RP_GDS_CELLS) > $(ECO_RP)/logs/gds.log 2>&1 || { tail -20 $(ECO_RP)/logs/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@

eco-partition: $(ECO_RP)/final/remote_pair.gds

# The ECO netlist against the patched RTL in two steps: the RTL against its own synthesis, and that
# netlist against the ECO netlist, with scan held off and the scan outputs left out of both. The
# direct check of the ECO netlist against the RTL stayed undecided on two wide arithmetic cones at
# 900 s and at 3,600 s. Between two netlists those cones are alike and are decided at once.
eco-partition-equiv: $(ECO_RP)/fill.odb
	$(EQUIVALENCE) $(ECO_RP)/equiv_synth $(ECO_RP)/synth/reference.v $(ECO_RP)/synth/remote_pair.v remote_pair \
	    "clk_core clk_rx" "$(SLOW_CELLS) $(call sram_libs,$(PARTITION_SRAMS))"
	EQUIV_STAGES=none EQUIV_SOURCES="$(ECO_RP)/synth/remote_pair.v" \
	$(EQUIVALENCE) $(ECO_RP)/equiv_gate $(ECO_RP)/synth/reference.v $(ECO_RP)/final/remote_pair.v remote_pair \
	    "clk_core clk_rx" "$(SLOW_CELLS) $(call sram_libs,$(PARTITION_SRAMS))" "scan_out"

# The direct check, kept to show where the checker stops. Its budget is EQUIV_WALL_S.
eco-partition-equiv-direct: $(ECO_RP)/fill.odb
	EQUIV_SOURCES="$(ECO_RP_RTL)" \
	$(EQUIVALENCE) $(ECO_RP)/equiv $(ECO_RP)/synth/reference.v $(ECO_RP)/final/remote_pair.v remote_pair \
	    "clk_core clk_rx" "$(SLOW_CELLS) $(call sram_libs,$(PARTITION_SRAMS))" "scan_out"

# The spare check on the ECO partition, with the two spares that the ECO takes into the logic
# named as used. Every other spare must still be tied, open, fixed and don't-touch, at its place of
# the floorplan.
ECO_RP_SPARES_USED := spare_x1y4_and2_0 spare_x1y5_and2_0

eco-check-spares: $(ECO_RP)/fill.odb flow/check/spare_cells.tcl
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(ECO_RP) FLOW_DB=$(ECO_RP)/fill.odb \
	FLOW_SPARE_LIST=$(ECO_RP)/reports/spares_fill.txt FLOW_SPARE_REFERENCE=$(RP)/reports/spares_floorplan.txt \
	FLOW_SPARE_USED="$(ECO_RP_SPARES_USED)" $(LAYOUT) flow/check/spare_cells.tcl

.PHONY: eco-check-spares

# The delay from rst_rx_n through each FIFO's new clear and the clear-to-output arc into
# core_active, at both corners, against the specification's 4 ns.
eco-clear-arc: $(ECO_RP)/fill.odb flow/check/clear_arc.tcl
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(ECO_RP) FLOW_STAGE=fill \
	$(LAYOUT) flow/check/clear_arc.tcl > $(ECO_RP)/reports/clear_arc.rpt 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|passed, ' $(ECO_RP)/reports/clear_arc.rpt; exit $$status

.PHONY: eco-clear-arc

# ECO PARTITION VIEWS
# Each corner's view in a session of its own, as for the released partition.
ECO_RP_VIEWS := $(ECO_RP)/views

define eco_view_session
@mkdir -p $(ECO_RP_VIEWS)
FLOW_BLOCK=remote_pair FLOW_BUILD=$(ECO_RP) FLOW_STAGE=fill FLOW_CORNER=$(1) FLOW_ABSTRACT=$(ECO_RP_VIEWS) \
$(TOP_LAYOUT) flow/lib/abstract.tcl > $(ECO_RP_VIEWS)/$(1).log 2>&1 || { tail -20 $(ECO_RP_VIEWS)/$(1).log; exit 1; }
endef

$(ECO_RP_VIEWS)/remote_pair.lef $(ECO_RP_VIEWS)/remote_pair_slow.lib &: $(ECO_RP)/fill.odb flow/lib/abstract.tcl
	$(call eco_view_session,slow)

$(ECO_RP_VIEWS)/remote_pair_typ.lib: $(ECO_RP)/fill.odb flow/lib/abstract.tcl
	$(call eco_view_session,typ)

$(ECO_RP_VIEWS)/remote_pair_fast.lib: $(ECO_RP)/fill.odb flow/lib/abstract.tcl
	$(call eco_view_session,fast)

eco-partition-views: $(ECO_RP_VIEWS)/remote_pair.lef $(ECO_RP_VIEWS)/remote_pair_typ.lib $(ECO_RP_VIEWS)/remote_pair_fast.lib

# TOP WITH THE ECO PARTITION
# The top's own database is release 2.0's; its GDS is merged again with the ECO partition's.
ECO_RP_TOP := $(ECO_RP)/top

$(ECO_RP_TOP)/tromso_uih.gds: $(TOP)/fill.odb $(ECO_RP)/final/remote_pair.gds $(ECO_RP_VIEWS)/remote_pair.lef flow/lib/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/lib/merge_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	    $(TOP_FINAL)/tromso_uih.def $(@:.gds=.part.gds) tromso_uih '$(GDS_EMPTY_ALLOWED)' \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(call sram_lefs,$(TOP_SRAMS)) $(abspath $(ECO_RP_VIEWS)/remote_pair.lef) \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(macro).gds) \
	        $(abspath $(ECO_RP)/final/remote_pair.gds) > $(ECO_RP)/logs/top_gds.log 2>&1 \
	    || { tail -20 $(ECO_RP)/logs/top_gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	cp -p $(TOP_FINAL)/tromso_uih.def $(ECO_RP_TOP)/tromso_uih.def

eco-top-final: $(ECO_RP_TOP)/tromso_uih.gds eco-partition-views

.PHONY: eco-partition eco-partition-equiv eco-partition-equiv-direct eco-partition-views eco-top-final

# RX RESET TEST
# The unit testbench's rx_reset_alone test asserts rst_rx_n alone at swept offsets after the last
# write and after the drain, with synchronizers that take a changing bit a cycle late, and judges
# every pop. rx_reset_skew does the same with the reset reaching each FIFO's rx side and core side
# up to 3.0 ns apart, core_active resolving a cycle late at random and the pointers past row 7.
# Both tests run on the patched FIFO, where they must pass, and on the released 2.0 FIFO, where they
# show the stale entry; eco-rx-reset-base passes only if every seed of both tests finds it.
ECO_RX_RESET_BUILD := $(BUILD)/eco_unit/rx_reset
ECO_RX_RESET_SEEDS ?= 1 2 3 4
ECO_RX_RESET_TESTS := rx_reset_alone rx_reset_skew
ECO_RX_RESET_FILES  = $(CELL_MODELS) $(addprefix $(ECO_SRC)/,$(filter-out rtl/common/sram_% rtl/common/synchronizer.sv,$(COMMON_RTL))) \
                      tb/unit/synchronizer_jitter.sv $(1) $(ECO_SRC)/tb/unit/reference/ingress_fifo_v1_1.sv \
                      $(ECO_SRC)/tb/unit/tb_ingress_fifo.sv

eco-rx-reset: $(ECO_SRC)/applied tb/unit/synchronizer_jitter.sv
	@rm -rf $(ECO_RX_RESET_BUILD)/patched
	@for seed in $(ECO_RX_RESET_SEEDS); do \
	    for test in $(ECO_RX_RESET_TESTS); do \
	        run=$(ECO_RX_RESET_BUILD)/patched/$$test/seed$$seed; \
	        ( $(call ingress_fifo_run,$$run,$$seed,+tests=$$test +no_compare,$(call ECO_RX_RESET_FILES,$(ECO_SRC)/rtl/remote_pair/ingress_fifo.sv)) ); \
	        status=$$?; grep -E '^rx_reset_skew: (rx resets|late core_active|write pointer)' $$run/sim.log; \
	        test $$status -eq 0 || exit 1; \
	    done; \
	done

eco-rx-reset-base: $(ECO_SRC)/applied tb/unit/synchronizer_jitter.sv
	@rm -rf $(ECO_RX_RESET_BUILD)/base
	@for seed in $(ECO_RX_RESET_SEEDS); do \
	    for test in $(ECO_RX_RESET_TESTS); do \
	        run=$(ECO_RX_RESET_BUILD)/base/$$test/seed$$seed; \
	        ( $(call ingress_fifo_run,$$run,$$seed,+tests=$$test +no_compare,$(call ECO_RX_RESET_FILES,rtl/remote_pair/ingress_fifo.sv)) ) > /dev/null 2>&1; \
	        grep -m 1 "$$test: lane .*stale entry popped" $$run/sim.log \
	            || { echo "$$test seed $$seed: no stale entry on the released FIFO"; exit 1; }; \
	        grep "^$$test: rx resets alone" $$run/sim.log; \
	    done; \
	done

.PHONY: eco-rx-reset eco-rx-reset-base

# RELEASE 2.1 CHECKS
# The project's own checks of release 2.0, run again on the ECO partition and the top around it,
# with the patched sources. The top's own layout is 2.0's, and its final folder here holds the GDS
# merged with the ECO partition beside a copy of the top's DEF. The hold cell area is not measured
# again, since the ECO adds no cell.
ECO_PARTITION_SIGNOFF := $(BUILD)/signoff/remote_pair_eco
ECO_TOP_SIGNOFF       := $(BUILD)/signoff/tromso_uih_eco_partition
ECO_FLAT              := $(BUILD)/eco_flat
ECO_LEVEL_VARS = PARTITION_SIGNOFF=$(ECO_PARTITION_SIGNOFF) TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) RP_VIEWS=$(ECO_RP_VIEWS) \
                 CHECK_TOP_FINAL=$(ECO_RP_TOP) FLAT=$(ECO_FLAT) FLAT_CONSTRAINTS=$(ECO_SRC)/constraints \
                 HANDOFF=$(BUILD)/handoff_2.1 HANDOFF_PARTITION_FINAL=$(ECO_RP)/final HANDOFF_PARTITION_DB=$(ECO_RP)/fill.odb

eco-flat-timing eco-flat-clock eco-flat-offset-paths eco-handoff eco-handoff-readback: eco-%: $(ECO_SRC)/applied
	$(MAKE) -j4 $* $(ECO_LEVEL_VARS)

# Scan shift through every chain of the ECO partition, alone and in the top's four instances
eco-scan-shift: $(ECO_RP)/fill.odb flow/check/scan_shift.py
	$(SCAN_SHIFT) testbench --netlist $(ECO_RP)/fill.v --top remote_pair \
	    --models $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS)) $(SRAM_CORE_MODELS) \
	    --chains $(RP)/reports/scan_chains.rpt \
	    --clocks clk_core clk_rx --high rst_core_n rst_rx_n scan_mode scan_en --out $(ECO_RP)/scan_shift
	$(call scan_shift_run,$(ECO_RP)/scan_shift)

eco-top-scan-shift: $(TOP)/fill.odb $(ECO_RP)/fill.odb flow/check/scan_shift.py
	$(SCAN_SHIFT) testbench --netlist $(TOP)/fill.v --top tromso_uih --netlists $(ECO_RP)/fill.v \
	    --models $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS) $(TOP_SRAMS)) $(SRAM_CORE_MODELS) \
	    --chains $(TOP)/reports/scan_chains.rpt --instance-chains $(RP)/reports/scan_chains.rpt 4 \
	    --clocks scan_clk --high rst_core_n rst_rx_n rst_apb_n scan_mode scan_en --out $(ECO_RP_TOP)/scan_shift
	$(call scan_shift_run,$(ECO_RP_TOP)/scan_shift)

# Four-state reset simulation on the patched RTL and on the routed netlists with the ECO partition
ECO_RESET_RTL = $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(REMOTE_PAIR_RTL) $(TROMSO_UIH_RTL))

eco-reset-simulation: $(ECO_SRC)/applied
	$(MAKE) reset-simulation RESET_BUILD=$(BUILD)/eco_reset RESET_RTL="$(ECO_RESET_RTL)"

eco-reset-simulation-netlist: $(ECO_RP)/fill.odb
	$(MAKE) reset-simulation-netlist RESET_BUILD=$(BUILD)/eco_reset RESET_NETLISTS="$(TOP)/fill.v $(ECO_RP)/fill.v"

# Every run of the main bench of both 2.1 configurations in the four-state simulator
ECO_FOUR_STATE_FILES = $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS) $(TOP_SRAMS)) $(SRAM_CORE_MODELS) \
                       $(ECO_RESET_RTL) $(addprefix $(ECO_SRC)/,model/tromso_model.sv tb/tb_tromso_support.sv tb/tb_tromso_uih.sv)

eco-bench-four-state: $(ECO_SRC)/applied
	$(MAKE) bench-four-state FOUR_STATE_BUILD=$(BUILD)/eco_four_state FOUR_STATE_LEVELS="remote_pair_eco tromso_uih_eco_partition" \
	    FOUR_STATE_FILES="$(ECO_FOUR_STATE_FILES)"

# The unit benches on the patched FIFO, and the comparison bench against the patched release 1.1 RTL
ECO_INGRESS_FIFO_FILES = $(CELL_MODELS) $(filter-out rtl/common/sram_%,$(COMMON_RTL)) $(ECO_SRC)/rtl/remote_pair/ingress_fifo.sv \
                         $(ECO_SRC)/tb/unit/reference/ingress_fifo_v1_1.sv $(ECO_SRC)/tb/unit/tb_ingress_fifo.sv
ECO_COMPARE_FILES = $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS)) $(SRAM_CORE_MODELS) \
                    $(filter-out rtl/common/sram_1p_512x64.sv,$(COMMON_RTL)) $(addprefix $(ECO_SRC)/,$(REMOTE_PAIR_RTL)) \
                    $(sort $(wildcard $(ECO_SRC)/tb/unit/reference/remote_pair_v1_1/*.sv)) $(ECO_SRC)/tb/unit/tb_remote_pair_compare.sv

eco-unit-benches: $(ECO_SRC)/applied
	$(MAKE) unit-benches UNIT_BUILD=$(BUILD)/eco_unit/ingress_fifo INGRESS_FIFO_SOURCE=$(ECO_SRC)/rtl/remote_pair/ingress_fifo.sv \
	    INGRESS_FIFO_FILES="$(ECO_INGRESS_FIFO_FILES)"

eco-unit-compare: $(ECO_SRC)/applied
	$(MAKE) unit-compare COMPARE_BUILD=$(BUILD)/eco_unit/remote_pair_compare COMPARE_FILES="$(ECO_COMPARE_FILES)"

.PHONY: eco-flat-timing eco-flat-clock eco-flat-offset-paths eco-handoff eco-handoff-readback eco-scan-shift \
        eco-top-scan-shift eco-reset-simulation eco-reset-simulation-netlist eco-bench-four-state eco-unit-benches \
        eco-unit-compare
