# ============================================================================
# backend.mk : clock tree, routing, GDS and views of the tile
# ============================================================================

TILE_RESULTS  := $(TILE)/orfs/results/asap7/minv_tile/base
TILE_STAGES   := flow/minv_tile/backend/stages.mk
TYPICAL_LIBS  := $(call kit_libs,TT)

# $(call tile_flow,flow targets)
tile_flow = $(call layout,$(TILE_CONFIG),$(TILE)/orfs,$(TILE)/synth/minv_tile.v,$(1),$(LAYOUT_SETTINGS))

.PHONY: cts-tile route-tile gds-tile views-tile signoff-tile check-slices-tile check-slices-tile-bad
cts-tile:   $(TILE)/cts.done
route-tile: $(TILE)/route.done
gds-tile:   $(TILE)/gds.done
views-tile: $(TILE_VIEWS)/views.done

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

# Each stage runs again only when the database it starts from, or one of its
# own settings, changes content.
$(TILE)/cts.stamp: FORCE $(TILE)/place.done
	$(call stamp,$(TILE_RESULTS)/3_place.odb $(TILE_STAGES) $(wildcard flow/minv_tile/backend/*cts.tcl) $(TILE_SDC) tools/cts_skew.tcl)

$(TILE)/cts.done: $(TILE)/cts.stamp
	$(call tile_flow,do-4_1_cts do-4_cts)
	touch $@

$(TILE)/route.stamp: FORCE $(TILE)/cts.done
	$(call stamp,$(TILE_RESULTS)/4_cts.odb $(TILE_STAGES))

$(TILE)/route.done: $(TILE)/route.stamp
	$(call tile_flow,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

$(TILE)/gds.stamp: FORCE $(TILE)/route.done
	$(call stamp,$(TILE_RESULTS)/5_route.odb $(TILE_STAGES))

$(TILE)/gds.done: $(TILE)/gds.stamp
	$(call tile_flow,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	touch $@

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# The views come from the routed database with extracted wires, under the
# names that the top reads. The recipe of views.done in the Makefile calls
# tile_view for WC and BC, and this definition points it at the routed
# database; the typical view, netlist and parasitics are added here.
tile_view = VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_SDC=$(TILE_SDC) \
	SIGNOFF_MODE=func MINV_VIEW_SDC=1 VIEW_CORNER=$(1) VIEW_LIBS='$(2)' \
	VIEW_LIB_OUT=$(TILE_VIEWS)/minv_tile_$(1).lib $(3) \
	$(call layout_tcl,flow/minv_tile/views.tcl,$(TILE_VIEWS)/$(1).log)

TILE_ABSTRACT_ODB = $(TILE_RESULTS)/6_final.odb

$(TILE_VIEWS)/routed.stamp: FORCE $(TILE)/gds.done
	$(call stamp,$(TILE_RESULTS)/6_final.odb flow/minv_tile/views.tcl tools/tile_abstract.tcl scripts/abstract_pins.py $(TILE_SDC))

$(TILE_VIEWS)/typical.done: $(TILE_VIEWS)/routed.stamp
	$(call tile_view,TT,$(TYPICAL_LIBS),VIEW_SPEF_OUT=$(TILE_VIEWS)/minv_tile.spef)
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/minv_tile.v
	touch $@

$(TILE_VIEWS)/views.done: $(TILE_VIEWS)/routed.stamp $(TILE_VIEWS)/typical.done

# ----------------------------------------------------------------------------
# Checks on the routed tile
# ----------------------------------------------------------------------------

SLICE_SITES := $(TILE_RESULTS)/slice_sites.tsv
# The derivative's tile has stages of its own
CHECK_SLICES_X2 = $(if $(DERIVATIVE),CHECK_SLICE_GROUPS=flow/minv_x2_tile/slice_groups.tcl)

check-slices-tile: $(TILE)/gds.done
	@mkdir -p $(CHECKS)
	CHECK_SITES=$(SLICE_SITES) $(CHECK_SLICES_X2) $(call check_tcl,scripts/check_slices.tcl,$(TILE_RESULTS)/6_final.def,$(CHECKS)/slices_tile.log)
	@tail -2 $(CHECKS)/slices_tile.log

# One sliced register left movable and shifted by a site
check-slices-tile-bad: $(TILE)/gds.done
	@mkdir -p $(CHECKS)
	awk -v name="$$(awk -F'\t' 'NR == 2 { print $$4 }' $(SLICE_SITES))" \
	  'index($$0, "- " name " ") { hit = 1 } hit && /\+ FIXED/ { sub(/\+ FIXED \( [0-9]+/, "+ PLACED ( 9999"); hit = 0 } { print }' \
	  $(TILE_RESULTS)/6_final.def > $(CHECKS)/loose_slice.def
	$(call expect_fail,CHECK_SITES=$(SLICE_SITES) $(CHECK_SLICES_X2) $(call check_tcl,scripts/check_slices.tcl,$(CHECKS)/loose_slice.def,$(CHECKS)/slices_bad.log),$(CHECKS)/slices_bad.out,FAIL status,$(CHECKS)/slices_bad.log)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_ARGS=--record renews the figures in runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-tile: $(TILE)/gds.done $(TILE_VIEWS)/views.done
	signoff run signoff/$(TILE_LEVEL).toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TILE_LEVEL)
