# ============================================================================
# backend.mk : clock tree, routing, GDS and sign-off of the top
# ============================================================================

TOP_RESULTS    := $(TOP)/orfs/results/asap7/minv/base
TOP_LOGS       := $(TOP)/orfs/logs/asap7/minv/base
TOP_NETLIST    := $(TOP)/synth/minv.v
TOP_FLOW_FILES  = $(TOP_CONFIG) $(TOP_BASE_FILES) $(FLOW_FILES) $(TOP_SDC)

# The tile's GDS is named by the tile's own make include where it sets one.
TILE_GDS       ?= $(TILE)/orfs/results/asap7/minv_tile/base/6_final.gds
TOP_SETTINGS    = $(LAYOUT_SETTINGS) TILE_GDS=$(abspath $(TILE_GDS))

# SRAM abstract opened at its pin edge, which the floorplan already reads
TOP_SRAM_LEF := $(TOP)/sram/fakeram_256x64.lef

$(TOP_SRAM_LEF): scripts/sram_lef.py $(KIT_DIR)/lef/fakeram_256x64.lef
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_lef.py $(KIT_DIR)/lef/fakeram_256x64.lef $@

$(TOP)/floorplan.stamp: $(TOP_SRAM_LEF)

# $(call top_stage,flow targets)
top_stage = $(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_NETLIST),$(1),$(TOP_SETTINGS))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

.PHONY: cts-top
cts-top: $(TOP)/cts.done $(TOP)/clock_report.txt

# Each stage runs again only when the database that it starts from, or one of
# its own settings, changes content.
$(TOP)/cts.stamp: FORCE $(TOP)/place.done
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_FLOW_FILES) $(TILE_VIEW_FILES) \
	  flow/minv/cts_pre.tcl flow/minv/cts_post.tcl tools/top_cts.tcl)

$(TOP)/cts.done: $(TOP)/cts.stamp
	$(call top_stage,do-4_1_cts do-4_cts)
	touch $@

# Clock arrival at the tile clock pins, with the tiles' own insertion delay,
# at the slow and the fast corner
TOP_FAST_LIBS = $(FAST_LIBS) $(TILE_VIEWS)/minv_tile_BC.lib $(SRAM_LIB)

# $(call clock_report,design,report,log,constraints)
clock_report = rm -f $(2); \
	CHECK_DESIGN=$(1) CLOCK_REPORT=$(2) CLOCK_SDC=$(4) CHECK_LEFS='$(TOP_LEFS)' \
	CHECK_LIBS='$(TOP_LIBS)' CLOCK_TILE_LIB=$(TILE_VIEWS)/minv_tile_WC.lib CLOCK_CORNER=SS \
	$(call layout_tcl,scripts/clock_report.tcl,$(3)_SS.log) && \
	CHECK_DESIGN=$(1) CLOCK_REPORT=$(2) CLOCK_SDC=$(4) CHECK_LEFS='$(TOP_LEFS)' \
	CHECK_LIBS='$(TOP_FAST_LIBS)' CLOCK_TILE_LIB=$(TILE_VIEWS)/minv_tile_BC.lib CLOCK_CORNER=FF \
	$(call layout_tcl,scripts/clock_report.tcl,$(3)_FF.log)

$(TOP)/clock_report.txt: $(TOP)/cts.done scripts/clock_report.tcl
	$(call clock_report,$(TOP_RESULTS)/4_cts.odb,$@.new,$(TOP)/clock_report,$(TOP_SDC))
	mv $@.new $@
	@cat $@

# One tile clocked 60 ps late, which the report must refuse
.PHONY: check-clock-top-bad
check-clock-top-bad: $(TOP)/cts.done
	@mkdir -p $(CHECKS)
	(cat $(TOP_SDC); echo 'set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects [get_pins {g_tile[4].u_tile/clk}]] -filter "direction == output"] -to [get_pins {g_tile[4].u_tile/clk}] 60') > $(CHECKS)/late_tile.sdc
	$(call expect_fail,$(call clock_report,$(TOP_RESULTS)/4_cts.odb,$(CHECKS)/clock_bad.txt,$(CHECKS)/clock_bad,$(CHECKS)/late_tile.sdc),$(CHECKS)/clock_bad.out,from its west neighbour,$(CHECKS)/clock_bad_SS.log)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

.PHONY: grt-top route-top
grt-top:   $(TOP)/grt.done
route-top: $(TOP)/final.done

$(TOP)/grt.stamp: FORCE $(TOP)/cts.done
	$(call stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_FILES))

$(TOP)/grt.done: $(TOP)/grt.stamp
	$(call top_stage,do-5_1_grt)
	touch $@

$(TOP)/route.stamp: FORCE $(TOP)/grt.done
	$(call stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW_FILES) tools/top_route.tcl)

$(TOP)/route.done: $(TOP)/route.stamp
	$(call top_stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	touch $@

# ECO: the last timing repair on the routed database (flow/minv/backend/eco.tcl),
# written back in place of the routed database, whose first form is kept.
# A hold margin of 12 ps in place of 5 put a hold buffer before every data
# register of the two-lane streamer (run 35), which cost the inv_tready
# paths 40 ps of setup, so the margins stay at 3 and 5 ps (setup, hold).
.PHONY: eco-top
eco-top: $(TOP)/eco.done

# The layout margin on the clk inputs' budgets, from the level's config.mk
TOP_INPUT_MARGIN = $(or $(shell sed -n 's/^export MINV_INPUT_MARGIN *= *//p' $(TOP_CONFIG)),0)

# The tree builder's slew limit at the register clock pins, to which the ECO
# stage holds the routed tree (flow/minv/config.mk)
TOP_CLOCK_SLEW   = $(shell sed -n 's/^export TOP_MAX_SINK_SLEW *= *//p' flow/minv/config.mk)
# Clock cells that the ECO stage gives another size, as instance, present
# cell and new cell, for each level's own layout. On the routed two-lane top
# of runs 46 and 47 two minimum-size inverters on the branch to tile 4, left
# by the tree builder to balance it, put the clk arrival at its pin 35 ps
# after tile 3's at SS (at most 30 ps between neighbours). With the first of
# them one size larger, the steps from tile 3 to tile 5 on that layout are 11
# and 13 ps at SS and 1 and 13 ps at FF.
TOP_CLOCK_RESIZE_minv_x2 = clkbuf_3_1_0_clk INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
TOP_CLOCK_RESIZE         = $(TOP_CLOCK_RESIZE_$(TOP_LEVEL))

TOP_ECO_SETTINGS = MINV_INPUT_MARGIN=$(TOP_INPUT_MARGIN) ECO_CLOCK_SLEW=$(TOP_CLOCK_SLEW) \
	ECO_CLOCK_RESIZE='$(TOP_CLOCK_RESIZE)' ECO_ODB=$(TOP_RESULTS)/5_route_routed.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb \
	ECO_SDC=$(TOP_SDC) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=5 \
	ECO_SLOW_LIBS='$(TOP_LIBS)' ECO_FAST_LIBS='$(TOP_FAST_LIBS)'

$(TOP)/eco.stamp: FORCE $(TOP)/route.done
	$(call stamp,$(TOP)/route.stamp flow/minv/backend/eco.tcl flow/minv/backend.mk $(TOP_CONFIG) flow/minv/via_resistance.tcl \
	  flow/dont_use.tcl tools/top_eco.tcl)

$(TOP)/eco.done: $(TOP)/eco.stamp
	$(TOP_ECO_SETTINGS) $(call layout_tcl,flow/minv/backend/eco.tcl,$(TOP)/eco.log)
	@grep '^eco:\|^worst slack\|^tns' $(TOP)/eco.log
	touch $@

# Final database, DEF, netlist, parasitics and the drop analysis
$(TOP)/final.stamp: FORCE $(TOP)/eco.done
	$(call stamp,$(TOP_RESULTS)/5_route.odb $(TOP_FLOW_FILES) flow/minv/final_pre.tcl)

$(TOP)/final.done: $(TOP)/final.stamp
	$(call top_stage,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	touch $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

.PHONY: gds-top
gds-top: $(TOP)/gds.done

$(TOP)/gds.stamp: FORCE $(TOP)/final.done
	$(call stamp,$(TOP_RESULTS)/6_final.def $(TILE_GDS))

$(TOP)/gds.done: $(TOP)/gds.stamp
	$(call top_stage,do-gds)
	touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-top flat-timing
signoff-top: $(TOP)/gds.done $(TOP)/clock_report.txt
	signoff run signoff/$(TOP_LEVEL).toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL)

# Flat timing of both levels, from the netlists and parasitics that sign-off
# wrote at each level, for every mode at the slow and the fast corner
TILE_SIGNOFF  = $(SIGNOFF_OUT)/$(TILE_LEVEL)
FLAT_OUT      = $(BUILD)/flat_timing$(VARIANT)
FLAT_SETTINGS = FLAT_LIBS_SS='$(SLOW_LIBS) $(SRAM_LIB)' FLAT_LIBS_FF='$(FAST_LIBS) $(SRAM_LIB)' \
	FLAT_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v FLAT_TOP_NETLIST=$(SIGNED_SIGNOFF)/layout/final.v \
	FLAT_TILE_SPEF=$(TILE_SIGNOFF)/parasitics FLAT_TOP_SPEF=$(SIGNED_SIGNOFF)/parasitics \
	FLAT_SDC=$(TOP_SDC) FLAT_OUT=$(FLAT_OUT)

# Every mode and corner runs, and the target fails after them if one failed.
flat-timing:
	@mkdir -p $(FLAT_OUT); rm -f $(FLAT_OUT)/*.summary
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_SETTINGS) $(LAYOUT_EXE) -threads $(THREADS) -exit \
	    scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  if [ -f $(FLAT_OUT)/$${mode}_$$corner.summary ]; then cat $(FLAT_OUT)/$${mode}_$$corner.summary; \
	  else echo "$$mode $$corner: did not finish, see $(FLAT_OUT)/$${mode}_$$corner.log"; status=1; fi; \
	done; done; exit $$status

# A hold uncertainty of 100 ps, which flat timing must refuse
.PHONY: flat-timing-bad
flat-timing-bad:
	@mkdir -p $(CHECKS) $(FLAT_OUT)
	(cat $(TOP_SDC); echo 'set_clock_uncertainty -hold 100 [get_clocks clk]') > $(CHECKS)/wide_hold.sdc
	$(call expect_fail,FLAT_MODE=func FLAT_CORNER=FF $(FLAT_SETTINGS) FLAT_SDC=$(CHECKS)/wide_hold.sdc FLAT_OUT=$(CHECKS)/flat_bad \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit scripts/flat_timing.tcl,$(CHECKS)/flat_bad.log,FAIL hold)
