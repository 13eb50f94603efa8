THREADS      := 8
BUILD        := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STAMP        := sh flow/lib/stamp.sh

include tools/tools.mk

export PLATFORM_DIR SRAM_DIR

.PHONY: all synth synth-top floorplan scan_swap pdn global_place detail_place place picture picture-routed \
        clock_tree timing_repair global_route detail_route fill final \
        counts equiv equiv-place early check-floorplan check-outline check-spares ci-flow clean-remote_pair FORCE
all: place

# SOURCES
COMMON_RTL      := $(sort $(wildcard rtl/common/*.sv))
REMOTE_PAIR_RTL ?= $(sort $(wildcard rtl/remote_pair/*.sv))
TROMSO_UIH_RTL  ?= $(sort $(wildcard rtl/tromso_uih/*.sv))

PARTITION_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
TOP_SRAMS       := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_CELLS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DONT_USE        := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The kit's own cell Liberty (revision 0.1.4) is slower than the platform's (revision 0.1.3), which
# synthesis and sign-off read. The top's repair and routing stages, and a second round of flat
# timing, read it through a platform folder of links under the build folder.
KIT_CELL_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_CELL_LIB)/sg13g2_stdcell_$(corner).lib)
KIT_PLATFORM  := $(BUILD)/kit_platform

sram_libs = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
sram_lefs = $(foreach macro,$(1),$(SRAM_DIR)/lef/$(macro).lef)

# PARTITION SYNTHESIS
RP := $(BUILD)/remote_pair
RP_SYNTH_INPUTS := $(REMOTE_PAIR_RTL) $(COMMON_RTL) constraints/remote_pair_func.sdc tools/synth.tcl

$(RP)/synth/inputs.hash: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(RP_SYNTH_INPUTS)

$(RP)/synth/remote_pair.v: $(RP)/synth/inputs.hash
	@test -n "$(REMOTE_PAIR_RTL)" || { echo "no partition RTL in rtl/remote_pair"; exit 1; }
	SYNTH_TOP=remote_pair SYNTH_DIR=$(RP)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(REMOTE_PAIR_RTL) $(COMMON_RTL)" SYNTH_SDC=constraints/remote_pair_func.sdc \
	SYNTH_MACRO_LIBS="$(call sram_libs,$(PARTITION_SRAMS))" SYNTH_MACRO_LEFS="$(call sram_lefs,$(PARTITION_SRAMS))" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="" \
	$(SYNTHESIZE) > $(RP)/synth/synth.log 2>&1 || { tail -30 $(RP)/synth/synth.log; exit 1; }

synth: $(RP)/synth/remote_pair.v

# TOP SYNTHESIS
# The partition stays a black box, read from its top file alone, so the count is the top's own.
TOP := $(BUILD)/tromso_uih
TOP_SYNTH_INPUTS := $(TROMSO_UIH_RTL) rtl/remote_pair/remote_pair.sv $(COMMON_RTL) constraints/tromso_uih_func.sdc tools/synth.tcl

$(TOP)/synth/inputs.hash: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_SYNTH_INPUTS)

$(TOP)/synth/tromso_uih.v: $(TOP)/synth/inputs.hash
	@test -n "$(TROMSO_UIH_RTL)" || { echo "no top RTL in rtl/tromso_uih"; exit 1; }
	SYNTH_TOP=tromso_uih SYNTH_DIR=$(TOP)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(TROMSO_UIH_RTL) rtl/remote_pair/remote_pair.sv $(COMMON_RTL)" SYNTH_SDC=constraints/tromso_uih_func.sdc \
	SYNTH_MACRO_LIBS="$(call sram_libs,$(TOP_SRAMS))" SYNTH_MACRO_LEFS="$(call sram_lefs,$(TOP_SRAMS))" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="remote_pair" \
	$(SYNTHESIZE) > $(TOP)/synth/synth.log 2>&1 || { tail -30 $(TOP)/synth/synth.log; exit 1; }

synth-top: $(TOP)/synth/tromso_uih.v

# CELL COUNTS
# Cells without buffers at each level, against the plan's estimates.
counts: $(RP)/synth/remote_pair.v $(TOP)/synth/tromso_uih.v
	@sh flow/lib/count_cells.sh remote_pair 14000 $(RP)/synth/reports/cells.rpt
	@sh flow/lib/count_cells.sh tromso_uih 17000 $(TOP)/synth/reports/cells.rpt

# The partition's cells by unit, as a table for the README. Only registers keep their unit's name,
# so the other cells are given a unit by what they connect to.
unit-counts: $(RP)/synth/remote_pair.v flow/lib/unit_cells.py
	@python3 flow/lib/unit_cells.py --netlist $(RP)/synth/remote_pair.v \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(PARTITION_SRAMS)) \
	    --report $(RP)/synth/reports/cells.rpt --estimate 14000

# The same by cell area, registers and logic apart, with every register but the synchronizer stages
# counted as the scan flop that the scan swap puts in its place.
unit-areas: $(RP)/synth/remote_pair.v flow/lib/unit_cells.py
	@python3 flow/lib/unit_cells.py --netlist $(RP)/synth/remote_pair.v --area \
	    --scan-flop sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(PARTITION_SRAMS)) \
	    --report $(RP)/synth/reports/cells.rpt --estimate 14000

.PHONY: unit-counts unit-areas

# LAYOUT STAGES
# Each stage starts from the database of the one before and is redone only when the content of its
# inputs changes. A block takes its settings from flow/BLOCK and its constraints as named.
LAYOUT_STAGES := floorplan scan_swap pdn global_place detail_place clock_tree timing_repair global_route \
                 detail_route fill
LAYOUT_COMMON := flow/lib/common.tcl flow/lib/reports.tcl flow/lib/floorplan_procs.tcl tools/tools.mk

# $(1) block, $(2) its constraints, $(3) what the stages after placement read besides: the scene
# loader, the clock settings and the constraints of every mode
define layout_stages
$(BUILD)/$(1)/floorplan.inputs    := $(BUILD)/$(1)/synth/$(1).v flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl \
                                     flow/lib/spare_cells.tcl
$(BUILD)/$(1)/scan_swap.inputs    := $(BUILD)/$(1)/floorplan.odb flow/lib/scan_swap.tcl
$(BUILD)/$(1)/pdn.inputs          := $(BUILD)/$(1)/scan_swap.odb flow/lib/pdn.tcl
$(BUILD)/$(1)/global_place.inputs := $(BUILD)/$(1)/pdn.odb flow/lib/global_place.tcl flow/lib/scan_stitch.tcl
$(BUILD)/$(1)/detail_place.inputs := $(BUILD)/$(1)/global_place.odb flow/lib/detail_place.tcl
$(BUILD)/$(1)/clock_tree.inputs    := $(BUILD)/$(1)/detail_place.odb flow/lib/clock_tree.tcl flow/lib/clock_offsets.tcl $(3)
$(BUILD)/$(1)/timing_repair.inputs := $(BUILD)/$(1)/clock_tree.odb flow/lib/timing_repair.tcl $(3)
$(BUILD)/$(1)/global_route.inputs  := $(BUILD)/$(1)/timing_repair.odb flow/lib/global_route.tcl $(3)
$(BUILD)/$(1)/detail_route.inputs  := $(BUILD)/$(1)/global_route.odb flow/lib/detail_route.tcl $(3)
$(BUILD)/$(1)/fill.inputs          := $(BUILD)/$(1)/detail_route.odb flow/lib/fill.tcl $(3)

$(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(1)/$(stage).hash): $(BUILD)/$(1)/%.hash: FORCE $$$$($(BUILD)/$(1)/$$$$*.inputs)
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(LAYOUT_COMMON) flow/$(1)/setup.tcl $(2) $$($(BUILD)/$(1)/$$*.inputs)

$(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(1)/$(stage).odb): $(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.hash
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) \
	$(LAYOUT) flow/lib/$$*.tcl > $(BUILD)/$(1)/logs/$$*.log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$$*.log; exit 1; }
endef

.SECONDEXPANSION:
$(eval $(call layout_stages,remote_pair,constraints/remote_pair_func.sdc,\
    flow/lib/scenes.tcl flow/remote_pair/clock.tcl constraints/remote_pair_shift.sdc))

floorplan:    $(RP)/floorplan.odb
scan_swap:    $(RP)/scan_swap.odb
pdn:          $(RP)/pdn.odb
global_place: $(RP)/global_place.odb
detail_place: $(RP)/detail_place.odb
clock_tree:    $(RP)/clock_tree.odb
timing_repair: $(RP)/timing_repair.odb
global_route:  $(RP)/global_route.odb
detail_route:  $(RP)/detail_route.odb
fill:          $(RP)/fill.odb
place: detail_place picture

# GDS
# The fill stage writes the final database, DEF and netlist. KLayout then streams the DEF with the
# cells' and the SRAMs' own layouts.
RP_FINAL := $(RP)/final
RP_GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(PARTITION_SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
GDS_EMPTY_ALLOWED := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$$[0-9]+)?

$(RP_FINAL)/remote_pair.gds: $(RP)/fill.odb flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	    $(RP_FINAL)/remote_pair.def $(@:.gds=.part.gds) remote_pair '$(GDS_EMPTY_ALLOWED)' \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(PARTITION_SRAMS)) \
	    --gds $(RP_GDS_CELLS) > $(RP)/logs/gds.log 2>&1 || { tail -20 $(RP)/logs/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@

final: $(RP_FINAL)/remote_pair.gds

# PICTURE
$(RP)/remote_pair_placed.png: $(RP)/detail_place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_DEF=$(RP)/detail_place.def FLOW_IMAGE=$@ \
	openroad -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl > $(RP)/logs/picture.log 2>&1

picture: $(RP)/remote_pair_placed.png

# Routed pictures leave the supply grid out, which hides the design, and are cut to 64 colours to
# stay under 300 kB.
shrink_picture = magick $(1) +dither -colors 64 PNG8:$(2) && rm $(1)

$(RP)/remote_pair_routed.png: $(RP)/fill.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_DEF=$(RP_FINAL)/remote_pair.def \
	FLOW_IMAGE=$(@:.png=.full.png) FLOW_WIDTH=800 FLOW_PICTURE_SUPPLY=0 \
	openroad -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl > $(RP)/logs/picture_routed.log 2>&1
	$(call shrink_picture,$(@:.png=.full.png),$@)

picture-routed: $(RP)/remote_pair_routed.png

# EQUIVALENCE
equiv: $(RP)/synth/remote_pair.v
	EQUIV_SOURCES="$(REMOTE_PAIR_RTL) $(COMMON_RTL)" \
	$(EQUIVALENCE) $(RP)/equiv_synth $(RP)/synth/reference.v $(RP)/synth/remote_pair.v remote_pair \
	    "clk_core clk_rx" "$(SLOW_CELLS) $(call sram_libs,$(PARTITION_SRAMS))"

equiv-place: $(RP)/global_place.odb
	EQUIV_SOURCES="$(REMOTE_PAIR_RTL) $(COMMON_RTL)" \
	$(EQUIVALENCE) $(RP)/equiv_place $(RP)/synth/reference.v $(RP)/global_place.v remote_pair \
	    "clk_core clk_rx" "$(SLOW_CELLS) $(call sram_libs,$(PARTITION_SRAMS))" "scan_out"

# UNIT EQUIVALENCE
# The detector lane against its release 1.1 RTL, at the ports and cycle for cycle. Registers and wires
# of one name are paired, except threshold and centre_side, which are now computed a step earlier.
# The judge registers without a partner (j1_sum, j2_product, j3_flag, and the reference's j1_partial,
# j2_product_low/high, j3_threshold_low/high, j3_product, j3_qualified) lie at most three steps
# behind paired ones, and a depth of 4 spans the whole judge pipeline from counted and the window to
# the capture point. The first cycles after reset, before that history exists, are covered by 8
# cycles from reset with every register unknown.
UNIT_DEPTH  := 4
UNIT_CYCLES := 8

equiv-units:
	$(EQUIV_UNITS) $(BUILD)/equiv_units/detector_lane detector_lane_v1_1 tb/unit/reference/detector_lane_v1_1.sv \
	    detector_lane rtl/remote_pair/detector_lane.sv rtl/remote_pair/power_code.sv "threshold centre_side" \
	    $(UNIT_DEPTH) $(UNIT_CYCLES)

.PHONY: equiv-units

# CHECKS
check-floorplan: $(RP)/detail_place.odb flow/check/floorplan_targets.tcl
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_DB=$(RP)/detail_place.odb \
	$(LAYOUT) flow/check/floorplan_targets.tcl

# Utilization, outline and channels of the routed layout.
check-outline: $(RP)/fill.odb flow/check/outline_targets.tcl
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_DB=$(RP)/fill.odb \
	$(LAYOUT) flow/check/outline_targets.tcl

# Spare cells of a later stage against those that the floorplan placed.
SPARE_STAGE ?= fill

check-spares: $(RP)/floorplan.odb $(RP)/$(SPARE_STAGE).odb flow/check/spare_cells.tcl
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_DB=$(RP)/floorplan.odb FLOW_SPARE_LIST=$(RP)/reports/spares_floorplan.txt \
	$(LAYOUT) flow/check/spare_cells.tcl
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_DB=$(RP)/$(SPARE_STAGE).odb \
	FLOW_SPARE_LIST=$(RP)/reports/spares_$(SPARE_STAGE).txt FLOW_SPARE_REFERENCE=$(RP)/reports/spares_floorplan.txt \
	$(LAYOUT) flow/check/spare_cells.tcl

# The delay from rst_rx_n through each FIFO's rx reset clear and the clear-to-output arc into
# core_active, at both corners, against the specification's 4 ns, and the resolution slack from
# core_active.
clear-arc: $(RP)/fill.odb flow/check/clear_arc.tcl
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_STAGE=fill \
	$(LAYOUT) flow/check/clear_arc.tcl > $(RP)/reports/clear_arc.rpt 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|passed, ' $(RP)/reports/clear_arc.rpt; exit $$status

.PHONY: clear-arc

early: $(RP)/detail_place.odb
	signoff run signoff/remote_pair.toml --early $(RP)/detail_place.def --out $(BUILD)/signoff/remote_pair.early

ci-flow: $(RP)/global_place.odb
	FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_DB=$(RP)/global_place.odb \
	$(LAYOUT) flow/check/ci_checks.tcl
	$(MAKE) equiv-place

clean-remote_pair:
	rm -rf $(RP)

# PARTITION VIEWS
# The top places the partition as an abstract of its routed database: a LEF, and a timing view for
# each corner written in a session of its own, with the partition's clock latency in its arcs.
TOP_THREADS := 8
TOP_LAYOUT   = $(LAYOUT_TOOL) -no_splash -threads $(TOP_THREADS) -exit
RP_VIEWS    := $(RP)/views
RP_VIEW_STAGE := fill

RP_VIEW_INPUTS := $(RP)/$(RP_VIEW_STAGE).odb flow/lib/abstract.tcl flow/remote_pair/setup.tcl \
                  constraints/remote_pair_func.sdc

# $(1) corner; the slow session also writes the LEF
define view_session
@mkdir -p $(RP_VIEWS)
FLOW_BLOCK=remote_pair FLOW_BUILD=$(RP) FLOW_STAGE=$(RP_VIEW_STAGE) FLOW_CORNER=$(1) FLOW_ABSTRACT=$(RP_VIEWS) \
$(TOP_LAYOUT) flow/lib/abstract.tcl > $(RP_VIEWS)/$(1).log 2>&1 || { tail -20 $(RP_VIEWS)/$(1).log; exit 1; }
endef

$(RP_VIEWS)/remote_pair.lef $(RP_VIEWS)/remote_pair_slow.lib &: $(RP_VIEW_INPUTS)
	$(call view_session,slow)

$(RP_VIEWS)/remote_pair_typ.lib: $(RP_VIEW_INPUTS)
	$(call view_session,typ)

$(RP_VIEWS)/remote_pair_fast.lib: $(RP_VIEW_INPUTS)
	$(call view_session,fast)

views: $(RP_VIEWS)/remote_pair.lef $(RP_VIEWS)/remote_pair_typ.lib $(RP_VIEWS)/remote_pair_fast.lib

# TOP LAYOUT
# As for the partition, each stage starts from the one before and is redone when the content of its
# inputs changes. The partition's views count as inputs of every stage.
TOP_FLOW_COMMON := $(LAYOUT_COMMON) flow/tromso_uih/setup.tcl constraints/tromso_uih_func.sdc \
                   $(RP_VIEWS)/remote_pair.lef $(RP_VIEWS)/remote_pair_slow.lib
TOP_STAGES := floorplan scan_swap pdn global_place detail_place clock_tree timing_repair global_route \
              detail_route fill

$(TOP)/floorplan.script     := flow/lib/floorplan.tcl
$(TOP)/scan_swap.script     := flow/lib/scan_swap.tcl
$(TOP)/pdn.script           := flow/tromso_uih/pdn.tcl
$(TOP)/global_place.script  := flow/lib/global_place.tcl
$(TOP)/detail_place.script  := flow/lib/detail_place.tcl
$(TOP)/clock_tree.script    := flow/tromso_uih/clock_tree.tcl
$(TOP)/timing_repair.script := flow/tromso_uih/timing_repair.tcl
$(TOP)/global_route.script  := flow/tromso_uih/global_route.tcl
$(TOP)/detail_route.script  := flow/lib/detail_route.tcl
$(TOP)/fill.script          := flow/lib/fill.tcl

# The stages after placement time both modes at the slow and the fast corner, with the partition's
# view of each.
TOP_SCENES := flow/lib/scenes.tcl flow/tromso_uih/clock.tcl constraints/tromso_uih_shift.sdc \
              $(RP_VIEWS)/remote_pair_fast.lib

$(TOP)/floorplan.inputs     := $(TOP)/synth/tromso_uih.v flow/tromso_uih/floorplan.tcl flow/lib/spare_cells.tcl
$(TOP)/scan_swap.inputs     := $(TOP)/floorplan.odb
$(TOP)/pdn.inputs           := $(TOP)/scan_swap.odb
$(TOP)/global_place.inputs  := $(TOP)/pdn.odb flow/lib/scan_stitch.tcl
$(TOP)/detail_place.inputs  := $(TOP)/global_place.odb
$(TOP)/clock_tree.inputs    := $(TOP)/detail_place.odb flow/lib/clock_offsets.tcl $(TOP_SCENES)
$(TOP)/timing_repair.inputs := $(TOP)/clock_tree.odb flow/lib/timing_repair.tcl $(TOP_SCENES) $(KIT_CELL_LIBS)
$(TOP)/global_route.inputs  := $(TOP)/timing_repair.odb flow/lib/global_route.tcl $(TOP_SCENES) $(KIT_CELL_LIBS)
$(TOP)/detail_route.inputs  := $(TOP)/global_route.odb $(TOP_SCENES) $(KIT_CELL_LIBS)
$(TOP)/fill.inputs          := $(TOP)/detail_route.odb $(TOP_SCENES) $(KIT_CELL_LIBS)

# The engines' product stage, 6 ns of multiplier logic behind the crossbar's gated operands, kept
# +0.27 ns with the platform's Liberty and -0.015 ns with the kit's (run r58), so the top repairs
# against the kit's revision from timing repair on. Sign-off still reads the platform's.
TOP_KIT_STAGES := timing_repair global_route detail_route fill
top_platform    = $(if $(filter $(1),$(TOP_KIT_STAGES)),$(abspath $(KIT_PLATFORM)),$(PLATFORM_DIR))

$(foreach stage,$(TOP_STAGES),$(TOP)/$(stage).hash): $(TOP)/%.hash: FORCE $(RP_VIEWS)/remote_pair.lef \
                                                       $$($(TOP)/$$*.inputs) $$($(TOP)/$$*.script)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_FLOW_COMMON) $($(TOP)/$*.inputs) $($(TOP)/$*.script)

$(foreach stage,$(TOP_STAGES),$(TOP)/$(stage).odb): $(TOP)/%.odb: $(TOP)/%.hash
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(if $(filter $*,$(TOP_KIT_STAGES)),@$(MAKE) --no-print-directory $(KIT_PLATFORM)/ready)
	PLATFORM_DIR=$(call top_platform,$*) FLOW_BLOCK=tromso_uih FLOW_BUILD=$(TOP) FLOW_STAGE=$* FLOW_ABSTRACT=$(RP_VIEWS) \
	$(TOP_LAYOUT) $($(TOP)/$*.script) > $(TOP)/logs/$*.log 2>&1 || { tail -40 $(TOP)/logs/$*.log; exit 1; }

top-floorplan:    $(TOP)/floorplan.odb
top-scan_swap:    $(TOP)/scan_swap.odb
top-pdn:          $(TOP)/pdn.odb
top-global_place: $(TOP)/global_place.odb
top-detail_place: $(TOP)/detail_place.odb
top-clock_tree:    $(TOP)/clock_tree.odb
top-timing_repair: $(TOP)/timing_repair.odb
top-global_route: $(TOP)/global_route.odb
top-detail_route:  $(TOP)/detail_route.odb
top-fill:          $(TOP)/fill.odb
top-place: top-detail_place top-picture

# TOP GDS
# The partition comes in as its own merged GDS, with its cells and SRAMs inside. Its LEF and GDS are
# given with absolute paths, since KLayout looks for relative ones beside the DEF.
TOP_FINAL := $(TOP)/final
TOP_GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(macro).gds) \
                 $(abspath $(RP_FINAL)/remote_pair.gds)

$(TOP_FINAL)/tromso_uih.gds: $(TOP)/fill.odb $(RP_FINAL)/remote_pair.gds flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	    $(TOP_FINAL)/tromso_uih.def $(@:.gds=.part.gds) tromso_uih '$(GDS_EMPTY_ALLOWED)' \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(call sram_lefs,$(TOP_SRAMS)) $(abspath $(RP_VIEWS)/remote_pair.lef) \
	    --gds $(TOP_GDS_CELLS) > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@

top-final: $(TOP_FINAL)/tromso_uih.gds

# CHECKED TOP
# The own checks of the top read its final database from CHECK_TOP, which the ECO's checks point at
# the ECO's build folder.
CHECK_TOP       ?= $(TOP)
CHECK_TOP_FINAL ?= $(TOP_FINAL)

# CLOCK REPORT
# Partition pin arrivals and whole-path latencies of the final layout, at both corners.
top-clock-report: $(TOP)/fill.odb
	FLOW_BLOCK=tromso_uih FLOW_BUILD=$(TOP) FLOW_STAGE=fill FLOW_ABSTRACT=$(RP_VIEWS) \
	$(TOP_LAYOUT) flow/tromso_uih/clock_report.tcl > $(TOP)/logs/clock_report.log 2>&1 \
	    || { tail -20 $(TOP)/logs/clock_report.log; exit 1; }

# RESET WIRES
# Delay and slack from each raw reset port to each partition pin of its name, at both corners.
TOP_RESET_STAGE ?= fill

top-reset-report: $(TOP)/$(TOP_RESET_STAGE).odb flow/tromso_uih/reset_report.tcl
	FLOW_BLOCK=tromso_uih FLOW_BUILD=$(TOP) FLOW_STAGE=$(TOP_RESET_STAGE) FLOW_ABSTRACT=$(RP_VIEWS) \
	$(TOP_LAYOUT) flow/tromso_uih/reset_report.tcl > $(TOP)/logs/reset_report.log 2>&1 \
	    || { tail -20 $(TOP)/logs/reset_report.log; exit 1; }
	@cat $(TOP)/reports/$(TOP_RESET_STAGE)_resets.rpt

.PHONY: top-reset-report

$(TOP)/tromso_uih_placed.png: $(TOP)/detail_place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=tromso_uih FLOW_BUILD=$(TOP) FLOW_ABSTRACT=$(RP_VIEWS) \
	FLOW_DEF=$(TOP)/detail_place.def FLOW_IMAGE=$@ \
	openroad -no_splash -threads $(TOP_THREADS) -exit flow/lib/picture.tcl > $(TOP)/logs/picture.log 2>&1

top-picture: $(TOP)/tromso_uih_placed.png

# The routed top for the README. At 4 um a pixel the signal wires cover the spine's cells as well,
# so only the clock wires are drawn.
$(TOP)/tromso_uih_routed.png: $(TOP_FINAL)/tromso_uih.gds flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=tromso_uih FLOW_BUILD=$(TOP) FLOW_ABSTRACT=$(RP_VIEWS) \
	FLOW_DEF=$(TOP_FINAL)/tromso_uih.def FLOW_IMAGE=$(@:.png=.full.png) FLOW_WIDTH=800 \
	FLOW_PICTURE_SUPPLY=0 FLOW_PICTURE_SIGNALS=0 \
	openroad -no_splash -threads $(TOP_THREADS) -exit flow/lib/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1
	$(call shrink_picture,$(@:.png=.full.png),$@)

top-picture-routed: $(TOP)/tromso_uih_routed.png

# CONGESTION MAP
$(TOP)/tromso_uih_congestion.png: $(TOP)/global_route.odb flow/tromso_uih/congestion_map.py
	python3 flow/tromso_uih/congestion_map.py $(TOP)/global_route.def $(TOP)/reports/global_route_congestion.rpt $@ \
	    $(RP_VIEWS)/remote_pair.lef $(call sram_lefs,$(TOP_SRAMS))

top-congestion-map: $(TOP)/tromso_uih_congestion.png

# ROUTING CHECK
# The centre channel and the margins carry the APB and ingress nets and must route without overflow.
TOP_ROUTE_REGIONS ?= $(TOP)/reports/global_route_regions.rpt

top-check-route: $(TOP)/global_route.odb
	@awk '$$1 ~ /channel|margin/ { checked++; if ($$3 > 0) bad = bad " " $$1 "(" $$3 ")" } \
	     END { if (checked < 4) { print "no overflow counts by region"; exit 1 } \
	           if (bad != "") { print "global route overflows in" bad; exit 1 } \
	           print "centre channel and margins route without overflow" }' $(TOP_ROUTE_REGIONS)

top-check-outline: $(CHECK_TOP)/fill.odb flow/check/outline_targets.tcl
	FLOW_BLOCK=tromso_uih FLOW_BUILD=$(CHECK_TOP) FLOW_ABSTRACT=$(RP_VIEWS) FLOW_DB=$(CHECK_TOP)/fill.odb \
	$(TOP_LAYOUT) flow/check/outline_targets.tcl

top-check-spares: $(TOP)/floorplan.odb $(CHECK_TOP)/$(SPARE_STAGE).odb flow/check/spare_cells.tcl
	FLOW_BLOCK=tromso_uih FLOW_BUILD=$(TOP) FLOW_ABSTRACT=$(RP_VIEWS) FLOW_DB=$(TOP)/floorplan.odb \
	FLOW_SPARE_LIST=$(TOP)/reports/spares_floorplan.txt $(TOP_LAYOUT) flow/check/spare_cells.tcl
	FLOW_BLOCK=tromso_uih FLOW_BUILD=$(CHECK_TOP) FLOW_ABSTRACT=$(RP_VIEWS) FLOW_DB=$(CHECK_TOP)/$(SPARE_STAGE).odb \
	FLOW_SPARE_LIST=$(CHECK_TOP)/reports/spares_$(SPARE_STAGE).txt FLOW_SPARE_REFERENCE=$(TOP)/reports/spares_floorplan.txt \
	$(TOP_LAYOUT) flow/check/spare_cells.tcl

top-early: $(TOP)/detail_place.odb
	signoff run signoff/tromso_uih.toml --early $(TOP)/detail_place.def --out $(BUILD)/signoff/tromso_uih.early

clean-tromso_uih:
	rm -rf $(TOP) $(RP_VIEWS)

.PHONY: views top-floorplan top-scan_swap top-pdn top-global_place top-detail_place top-clock_tree \
        top-timing_repair top-global_route top-detail_route top-fill top-final top-clock-report \
        top-place top-picture top-picture-routed top-congestion-map top-check-route top-check-outline top-check-spares top-early clean-tromso_uih

# SCAN SHIFT
# A testbench built from the chain reports shifts a pattern through every chain of the stitched
# netlist and checks that it leaves each scan_out after exactly that chain's length. The top runs
# with the partition's own netlist in each of its four instances.
include tools/simulation.mk

SCAN_STAGE     ?= global_place
TOP_SCAN_STAGE ?= global_place
SCAN_SHIFT     := python3 flow/check/scan_shift.py
CELL_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_CORE_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
sram_models = $(foreach macro,$(1),$(SRAM_DIR)/verilog/$(macro).v)

# $(1) testbench folder
define scan_shift_run
$(SIMULATE_NETLIST) -f $(1)/files.f --top scan_shift_tb > $(1)/shift.log 2>&1; status=$$?; \
$(SCAN_SHIFT) verdict --testbench $(1) --log $(1)/shift.log && test $$status -eq 0
endef

scan-shift: $(RP)/$(SCAN_STAGE).odb flow/check/scan_shift.py
	$(SCAN_SHIFT) testbench --netlist $(RP)/$(SCAN_STAGE).v --top remote_pair \
	    --models $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS)) $(SRAM_CORE_MODELS) \
	    --chains $(RP)/reports/scan_chains.rpt \
	    --clocks clk_core clk_rx --high rst_core_n rst_rx_n scan_mode scan_en --out $(RP)/scan_shift
	$(call scan_shift_run,$(RP)/scan_shift)

top-scan-shift: $(CHECK_TOP)/$(TOP_SCAN_STAGE).odb $(RP)/$(RP_VIEW_STAGE).odb flow/check/scan_shift.py
	$(SCAN_SHIFT) testbench --netlist $(CHECK_TOP)/$(TOP_SCAN_STAGE).v --top tromso_uih \
	    --netlists $(RP)/$(RP_VIEW_STAGE).v \
	    --models $(CELL_MODELS) $(call sram_models,$(PARTITION_SRAMS) $(TOP_SRAMS)) $(SRAM_CORE_MODELS) \
	    --chains $(CHECK_TOP)/reports/scan_chains.rpt --instance-chains $(RP)/reports/scan_chains.rpt 4 \
	    --clocks scan_clk --high rst_core_n rst_rx_n rst_apb_n scan_mode scan_en --out $(CHECK_TOP)/scan_shift
	$(call scan_shift_run,$(CHECK_TOP)/scan_shift)

.PHONY: scan-shift top-scan-shift

# CONTINUOUS INTEGRATION
# The top's constraints are judged on its synthesized netlist, since CI does not place the top, with
# the placed partition's timing views.
top-early-synth: $(TOP)/synth/tromso_uih.v views
	signoff run signoff/tromso_uih.toml --early $(TOP)/synth/tromso_uih.v --out $(BUILD)/signoff/tromso_uih.early_synth

ci:
	sh flow/check/ci.sh

.PHONY: top-early-synth ci

# OWN CHECKS
include flow/check/antenna.mk
include flow/check/bench.mk
include flow/check/flat.mk
include flow/check/offsets.mk
include flow/check/power.mk
include flow/check/readback.mk
include flow/check/reset.mk
include flow/check/unit.mk

# SIGN-OFF
# Every level from its RTL to GDS, a whole sign-off run of each (the partition first, since the top
# reads its result), then the project's own checks of what the sign-off command does not measure.
# Sign-off's configurations name the default build folder, so this runs with BUILD = build. Each step
# runs even after an earlier one failed, and the tally fails at the end.
SIGNOFF_RECORD ?=
signoff:
	@test "$(BUILD)" = build || { echo "make signoff runs in the default build folder"; exit 1; }
	sh flow/check/signoff.sh "$(SIGNOFF_RECORD)"

.PHONY: signoff
