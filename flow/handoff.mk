# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

# Nothing here starts a layout stage or a sign-off. No target has a
# prerequisite on the build's stamps, and a missing input stops the run.
HANDOFF_OUT      ?= $(BUILD)/handoff$(VARIANT)
HANDOFF_JOBS     ?= 4
HANDOFF_LOGS      = $(HANDOFF_OUT)/logs
TOP_SIGNOFF_DIR   = $(SIGNED_SIGNOFF)
TILE_SIGNOFF_DIR  = $(SIGNOFF_OUT)/$(TILE_LEVEL)

# The reports are timed by OpenROAD, which gave sign-off's slack on the
# paths compared (37.50 ps on the feeder's worst, as sign-off). The router's
# own timer read another feeder path 15 ps worse than sign-off does.
TIMING_EXE       ?= openroad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SIGNOFF_CORNERS := SS TT FF

HANDOFF_INPUTS = \
	$(SIGNED_RESULTS)/6_final.gds $(SIGNED_RESULTS)/6_final.odb $(SIGNED_RESULTS)/6_final.def \
	$(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.def \
	$(TILE_VIEWS)/minv_tile.lef $(TILE_VIEWS)/minv_tile_WC.lib $(TILE_VIEWS)/minv_tile_BC.lib \
	$(foreach run,$(TOP_SIGNOFF_DIR) $(TILE_SIGNOFF_DIR), \
	  $(run)/layout/final.v $(run)/layout/final.odb $(run)/layout/final.def \
	  $(foreach corner,$(SIGNOFF_CORNERS),$(run)/parasitics/$(corner).spef))

# Each pair is a file and one that it must be newer than: the sign-off runs
# are of the final layouts, the tile's views of its final layout, and the
# top's layout and merged GDS of the current tile.
HANDOFF_ORDER = \
	$(TOP_SIGNOFF_DIR)/layout/final.def:$(SIGNED_RESULTS)/6_final.def \
	$(TILE_SIGNOFF_DIR)/layout/final.def:$(TILE_RESULTS)/6_final.def \
	$(TILE_VIEWS)/minv_tile.lef:$(TILE_RESULTS)/6_final.def \
	$(SIGNED_RESULTS)/6_final.def:$(TILE_VIEWS)/minv_tile.lef \
	$(SIGNED_RESULTS)/6_final.gds:$(TILE_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_TOP    = $(HANDOFF_OUT)/minv
HANDOFF_TILE   = $(HANDOFF_OUT)/minv_tile
HANDOFF_TIMING = $(HANDOFF_OUT)/timing

HANDOFF_VIEWS = \
	minv/minv.gds minv/minv.v minv/minv.lef minv/minv_SS.lib minv/minv_FF.lib \
	$(foreach corner,$(SIGNOFF_CORNERS),minv/minv_$(corner).spef) \
	minv/minv_func.sdc minv/minv_shift.sdc \
	minv_tile/minv_tile.gds minv_tile/minv_tile.v minv_tile/minv_tile.lef \
	minv_tile/minv_tile_SS.lib minv_tile/minv_tile_FF.lib \
	$(foreach corner,$(SIGNOFF_CORNERS),minv_tile/minv_tile_$(corner).spef) \
	$(foreach level,minv minv_tile,$(foreach mode,func shift,$(foreach corner,SS FF, \
	  timing/$(level)_$(mode)_$(corner).rpt)))

# Copies
$(HANDOFF_TOP)/minv.gds:
	@mkdir -p $(@D); cp $(SIGNED_RESULTS)/6_final.gds $@
$(HANDOFF_TOP)/minv.v:
	@mkdir -p $(@D); cp $(TOP_SIGNOFF_DIR)/layout/final.v $@
$(HANDOFF_TOP)/minv_%.spef:
	@mkdir -p $(@D); cp $(TOP_SIGNOFF_DIR)/parasitics/$*.spef $@
$(HANDOFF_TILE)/minv_tile.gds:
	@mkdir -p $(@D); cp $(TILE_RESULTS)/6_final.gds $@
$(HANDOFF_TILE)/minv_tile.v:
	@mkdir -p $(@D); cp $(TILE_SIGNOFF_DIR)/layout/final.v $@
$(HANDOFF_TILE)/minv_tile.lef:
	@mkdir -p $(@D); cp $(TILE_VIEWS)/minv_tile.lef $@
$(HANDOFF_TILE)/minv_tile_SS.lib:
	@mkdir -p $(@D); cp $(TILE_VIEWS)/minv_tile_WC.lib $@
$(HANDOFF_TILE)/minv_tile_FF.lib:
	@mkdir -p $(@D); cp $(TILE_VIEWS)/minv_tile_BC.lib $@
$(HANDOFF_TILE)/minv_tile_%.spef:
	@mkdir -p $(@D); cp $(TILE_SIGNOFF_DIR)/parasitics/$*.spef $@

# Abstract of the top, from its final database
$(HANDOFF_TOP)/minv.lef:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ABSTRACT_ODB=$(SIGNED_RESULTS)/6_final.odb ABSTRACT_LEF=$@ \
	  $(call layout_tcl,flow/minv/abstract.tcl,$(HANDOFF_LOGS)/abstract.log)

# Release 1.0's abstract, which an ECO must leave as it was
HANDOFF_RELEASE_LEF = $(HANDOFF_OUT)/release_1.0/minv.lef

$(HANDOFF_RELEASE_LEF):
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ABSTRACT_ODB=$(TOP_RESULTS)/6_final.odb ABSTRACT_LEF=$@ \
	  $(call layout_tcl,flow/minv/abstract.tcl,$(HANDOFF_LOGS)/abstract_release.log)

# $(call same_lef,abstract)
same_lef = if cmp -s $(1) $(HANDOFF_RELEASE_LEF); then echo "PASS lef: $(1) equals release 1.0's abstract"; \
	else echo "FAIL lef: $(1) differs from release 1.0's abstract"; diff $(HANDOFF_RELEASE_LEF) $(1) | head -8; exit 1; fi

# Timing models of the top, one corner a session
HANDOFF_LIBS_SS = $(TOP_LIBS)
HANDOFF_LIBS_FF = $(TOP_FAST_LIBS)

$(HANDOFF_TOP)/minv_%.lib:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_CORNER=$* VIEW_LIBS='$(HANDOFF_LIBS_$*)' VIEW_NETLIST=$(TOP_SIGNOFF_DIR)/layout/final.v \
	  VIEW_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/$*.spef VIEW_SDC=$(TOP_SDC) VIEW_LIB_OUT=$@ \
	  $(call layout_tcl,flow/minv/views.tcl,$(HANDOFF_LOGS)/model_$*.log)

# The kit's clock gates pass the clock only when ENA or SE is 1, and the
# timer reads that condition as false once SE is held at 1, so in shift mode
# every gated register went untimed (6,805 of the tile's 10,038 endpoints
# were left). The reports read copies of the flip-flop libraries without it.
HANDOFF_LIBERTY = $(HANDOFF_OUT)/liberty
gates_open = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))

$(HANDOFF_LIBERTY)/%.lib:
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $(KIT_LIB_DIR)/$*.lib > $@
	@! cmp -s $(KIT_LIB_DIR)/$*.lib $@ || { echo "handoff: no clock gate condition in $*.lib" >&2; rm $@; exit 1; }

# Timing reports of each level, mode and corner from the sign-off run's
# layout and parasitics. The top's sessions at SS write the constraints of
# their mode as the netlist takes them.
TIMING_LIBS_minv_SS      = $(call gates_open,$(TOP_LIBS))
TIMING_LIBS_minv_FF      = $(call gates_open,$(TOP_FAST_LIBS))
TIMING_LIBS_minv_tile_SS = $(call gates_open,$(SLOW_LIBS))
TIMING_LIBS_minv_tile_FF = $(call gates_open,$(FAST_LIBS))
TIMING_SDC_minv          = $(TOP_SDC)
TIMING_SDC_minv_tile     = $(TILE_SDC)
TIMING_RUN_minv          = $(TOP_SIGNOFF_DIR)
TIMING_RUN_minv_tile     = $(TILE_SIGNOFF_DIR)

# $(call timing_report,level,mode,corner,further targets,further settings)
define timing_report
$(HANDOFF_TIMING)/$(1)_$(2)_$(3).rpt $(4) &: $(filter $(HANDOFF_LIBERTY)/%,$(TIMING_LIBS_$(1)_$(3)))
	@mkdir -p $(HANDOFF_TIMING) $(HANDOFF_TOP) $(HANDOFF_LOGS)
	@TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_LIBS='$(TIMING_LIBS_$(1)_$(3))' \
	  TIMING_ODB=$(TIMING_RUN_$(1))/layout/final.odb TIMING_SPEF=$(TIMING_RUN_$(1))/parasitics/$(3).spef \
	  TIMING_SDC=$(TIMING_SDC_$(1)) TIMING_REPORT=$(HANDOFF_TIMING)/$(1)_$(2)_$(3).rpt $(5) \
	  $(TIMING_EXE) -no_splash -threads $(THREADS) -exit scripts/handoff_timing.tcl \
	  > $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log; exit 1; }
	@grep -h '^$(1) ' $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log
endef

$(foreach mode,func shift,$(eval $(call timing_report,minv,$(mode),SS,$(HANDOFF_TOP)/minv_$(mode).sdc,TIMING_SDC_OUT=$(HANDOFF_TOP)/minv_$(mode).sdc)))
$(foreach mode,func shift,$(eval $(call timing_report,minv,$(mode),FF)))
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call timing_report,minv_tile,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --def $(SIGNED_RESULTS)/6_final.def \
	--netlist $(HANDOFF_TOP)/minv.v --pins flow/minv/pins.tcl --interface doc/interface.rst

.PHONY: handoff handoff-views handoff-check handoff-bad
handoff-views: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))

# The folder is emptied first, so that no view of an earlier run stands in
# for one that was not written. The order of the sources is checked after
# the manifest, which then shows what they gave.
handoff:
	@missing=0; for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: missing input $$input" >&2; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF_TOP) $(HANDOFF_TILE) $(HANDOFF_TIMING) $(HANDOFF_LIBERTY) $(HANDOFF_LOGS) \
	  $(dir $(HANDOFF_RELEASE_LEF)) $(HANDOFF_OUT)/manifest.txt
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_OUT) $(HANDOFF_VIEWS)
	@stale=0; for pair in $(HANDOFF_ORDER); do \
	  newer=$${pair%%:*}; older=$${pair#*:}; \
	  [ $$newer -nt $$older ] || { echo "handoff: $$newer is older than $$older" >&2; stale=1; }; \
	done; exit $$stale
	$(MAKE) --no-print-directory handoff-check

# A derivative has an outline of its own, so only release 1.x's abstract is
# held to release 1.0's.
ifeq ($(DERIVATIVE),)
handoff-check: $(HANDOFF_RELEASE_LEF)
	$(HANDOFF_CHECK) --lef $(HANDOFF_TOP)/minv.lef --lib-ss $(HANDOFF_TOP)/minv_SS.lib --lib-ff $(HANDOFF_TOP)/minv_FF.lib
	@$(call same_lef,$(HANDOFF_TOP)/minv.lef)
else
handoff-check:
	$(HANDOFF_CHECK) --lef $(HANDOFF_TOP)/minv.lef --lib-ss $(HANDOFF_TOP)/minv_SS.lib --lib-ff $(HANDOFF_TOP)/minv_FF.lib
endif

# A pin dropped from the abstract, a pin moved to another edge, and the slow
# model given as the fast one, each of which the check must refuse, and the
# moved pin, which the comparison with release 1.0 must refuse
HANDOFF_BAD = $(HANDOFF_OUT)/bad
handoff-bad: CHECKS = $(HANDOFF_BAD)
handoff-bad:
	@for view in minv.lef minv.v minv_SS.lib minv_FF.lib; do \
	  [ -s $(HANDOFF_TOP)/$$view ] || { echo "handoff-bad: no $(HANDOFF_TOP)/$$view, run make handoff" >&2; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN scan_out\[35\]$$/ { skip = 1 } !skip { print } /^  END scan_out\[35\]$$/ { skip = 0 }' \
	  $(HANDOFF_TOP)/minv.lef > $(HANDOFF_BAD)/dropped_pin.lef
	awk '/^  PIN inv_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 = 0; $$4 = 0.084; pin = 0 } { print }' \
	  $(HANDOFF_TOP)/minv.lef > $(HANDOFF_BAD)/moved_pin.lef
	$(call expect_fail,$(HANDOFF_CHECK) --lef $(HANDOFF_BAD)/dropped_pin.lef \
	  --lib-ss $(HANDOFF_TOP)/minv_SS.lib --lib-ff $(HANDOFF_TOP)/minv_FF.lib,$(HANDOFF_BAD)/dropped_pin.out,pin scan_out.35.: not in the abstract)
	$(call expect_fail,$(HANDOFF_CHECK) --lef $(HANDOFF_BAD)/moved_pin.lef \
	  --lib-ss $(HANDOFF_TOP)/minv_SS.lib --lib-ff $(HANDOFF_TOP)/minv_FF.lib,$(HANDOFF_BAD)/moved_pin.out,FAIL pin inv_tvalid: on the west edge)
	$(call expect_fail,$(HANDOFF_CHECK) --lef $(HANDOFF_TOP)/minv.lef \
	  --lib-ss $(HANDOFF_TOP)/minv_SS.lib --lib-ff $(HANDOFF_TOP)/minv_SS.lib,$(HANDOFF_BAD)/slow_as_fast.out,FAIL liberty FF)
	$(call expect_fail,$(call same_lef,$(HANDOFF_BAD)/moved_pin.lef),$(HANDOFF_BAD)/moved_lef.out,FAIL lef)
