# ============================================================================
# eco.mk : ECO 1 on the routed top of release 1.0
# ============================================================================

ECO1         := $(BUILD)/minv_eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL     := $(patsubst $(RTL_DIR)/%,$(ECO1_SRC)/rtl/%,$(sort $(wildcard $(RTL_DIR)/*.sv)))
TB_FILES     := $(sort $(wildcard tb/*.sv tb/*.mk tb/*.sh tb/models/*.sv))

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# A patch that no longer applies exactly stops the build, since fuzz is off.
.PHONY: eco1-sources
eco1-sources: $(ECO1)/src.done

$(ECO1)/src.stamp: FORCE
	$(call stamp,$(sort $(wildcard $(RTL_DIR)/*.sv)) $(TB_FILES) $(ECO1_PATCHES))

$(ECO1)/src.done: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(RTL_DIR) $(ECO1_SRC)/rtl
	cp -r tb $(ECO1_SRC)/tb
	for patch_file in $(ECO1_PATCHES); do \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO1_SRC) -i $(abspath .)/$$patch_file || exit 1; \
	done
	touch $@

$(ECO1_RTL): $(ECO1)/src.done

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------

.PHONY: synth-eco1
synth-eco1: $(ECO1)/synth/minv.v

$(ECO1)/synth.stamp: FORCE $(ECO1)/src.done
	$(call stamp,$(ECO1_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk)

$(ECO1)/synth/minv.v: $(ECO1)/synth.stamp
	$(call synthesize,minv,$(ECO1)/synth,$(TOP_SDC),$(ECO1_RTL),minv_tile,$(SRAM_LIB))

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

include tools/eco_compare.mk

ECO1_CONE_LIBS = $(SLOW_LIBS) $(SRAM_LIB) $(TILE_VIEWS)/minv_tile_WC.lib
TOP_FINAL_DEF  = $(TOP_RESULTS)/6_final.def

$(ECO1)/cone.json: $(ECO1_COMPARE)/report.json scripts/eco_cone.py $(TOP)/gds.done
	$(PYTHON) scripts/eco_cone.py $(ECO1_COMPARE)/report.json $(TOP)/synth/minv.v $(ECO1)/synth/minv.v \
	  $(TOP_FINAL_DEF) $@ $(ECO1_CONE_LIBS) | tee $(ECO1)/cone.log

# ----------------------------------------------------------------------------
# ECO stage on a copy of release 1.0's routed database
# ----------------------------------------------------------------------------

ECO1_RESULTS := $(ECO1)/orfs/results/asap7/minv/base
ECO1_LOGS    := $(ECO1)/orfs/logs/asap7/minv/base
ECO1_FILL    := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

ECO1_SETTINGS = ECO_START=$(TOP_RESULTS)/6_final.odb ECO_CONE=$(ECO1)/cone.tcl ECO_SDC=$(TOP_SDC) \
	ECO_OUT=$(ECO1_RESULTS)/5_route.odb ECO_OUT_DIR=$(ECO1)/eco ECO_ROOM=12 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5 \
	ECO_SLOW_LIBS='$(TOP_LIBS)' ECO_FAST_LIBS='$(TOP_FAST_LIBS)' ECO_FILL_CELLS='$(ECO1_FILL)' \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

.PHONY: eco1 gds-eco1
eco1:     $(ECO1)/eco.done
gds-eco1: $(ECO1)/gds.done

# The finishing stages read the release's results folder, into which the ECO
# writes its routed database.
$(ECO1)/eco.stamp: FORCE $(ECO1)/cone.json
	$(call stamp,$(ECO1)/cone.json $(TOP_RESULTS)/6_final.odb flow/minv_eco1/eco.mk flow/minv_eco1/eco.tcl \
	  tools/eco_repair.tcl flow/dont_use.tcl flow/minv/via_resistance.tcl)

$(ECO1)/eco.done: $(ECO1)/eco.stamp
	rm -rf $(ECO1)/orfs $(ECO1)/eco
	mkdir -p $(ECO1)/eco $(ECO1_LOGS) $(ECO1)/orfs/reports/asap7/minv/base $(dir $(ECO1_RESULTS))
	cp -r $(TOP_RESULTS) $(ECO1_RESULTS)
	rm -f $(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/6_*
	$(ECO1_SETTINGS) $(call layout_tcl,flow/minv_eco1/eco.tcl,$(ECO1)/eco.log)
	@grep '^eco:' $(ECO1)/eco.log | cut -c1-300
	touch $@

eco1_stage = $(call layout,flow/minv/config.mk,$(ECO1)/orfs,$(ECO1)/synth/minv.v,$(1),$(TOP_SETTINGS))

$(ECO1)/final.done: $(ECO1)/eco.done
	$(call eco1_stage,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	touch $@

$(ECO1)/gds.done: $(ECO1)/final.done
	$(call eco1_stage,do-gds)
	touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-eco1
signoff-eco1: $(ECO1)/gds.done $(TILE_VIEWS)/views.done
	signoff run signoff/minv_eco1.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/minv_eco1

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The routed DEF with its cells coloured by unit, tiles and SRAMs as labelled
# blocks, in runs/ for the README
.PHONY: picture-top
picture-top: $(ECO1)/gds.done
	$(PYTHON) scripts/top_picture.py $(ECO1_RESULTS)/6_final.def runs/top_routed_units.png $(TOP_LEFS)
