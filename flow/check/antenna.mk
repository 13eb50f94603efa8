# STRICTER ANTENNA CHECK
# Each level's final GDS against the kit's antenna deck in the stricter form that
# flow/check/antenna_strict.py writes into the build folder, where a net's diffusion protects its
# gates only at the layers that join it. It takes about 20 minutes on two threads at the top, so it
# stays out of make signoff and runs on its own: make antenna-strict top-antenna-strict. ANTENNA_GDS
# may name another GDS of the level, and ANTENNA_OUT another folder, so a damaged copy can be checked.
ANTENNA_KLAYOUT ?= klayout
ANTENNA_THREADS ?= 2
ANTENNA_DECK    ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_OUT     ?= $(BUILD)/antenna

# $(1) level, $(2) its GDS
define antenna_strict
@rm -rf $(ANTENNA_OUT)/$(1) && mkdir -p $(ANTENNA_OUT)/$(1)
@test -s $(2) || { echo "FAIL no GDS $(2)"; exit 1; }
$(PYTHON_EXE) flow/check/antenna_strict.py write $(ANTENNA_DECK) $(abspath $(ANTENNA_OUT))/$(1)/strict.drc
$(ANTENNA_KLAYOUT) -b -r $(abspath $(ANTENNA_OUT))/$(1)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(1) \
    -rd report=$(abspath $(ANTENNA_OUT))/$(1)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
    > $(ANTENNA_OUT)/$(1)/klayout.log 2>&1 || { tail -20 $(ANTENNA_OUT)/$(1)/klayout.log; echo "FAIL KLayout ended with an error"; exit 1; }
$(PYTHON_EXE) flow/check/antenna_strict.py judge $(ANTENNA_OUT)/$(1)/antenna.lyrdb $(ANTENNA_OUT)/$(1)/figures.txt
endef

antenna-strict:
	$(call antenna_strict,remote_pair,$(or $(ANTENNA_GDS),$(RP)/final/remote_pair.gds))

top-antenna-strict:
	$(call antenna_strict,tromso_uih,$(or $(ANTENNA_GDS),$(TOP)/final/tromso_uih.gds))

.PHONY: antenna-strict top-antenna-strict
