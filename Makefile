# ============================================================================
# Makefile : synthesis, layout and checks of the tile and the top
# ============================================================================

include tools/tools.mk

BUILD      := build
RTL_DIR    ?= rtl
LANES      ?=
PYTHON     ?= python3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# LANES=n synthesizes a copy of the sources with the package's lane count
# changed, in a build folder of its own.
ifeq ($(LANES),)
VARIANT    :=
RTL_FILES  := $(sort $(wildcard $(RTL_DIR)/*.sv))
else
VARIANT    := _lanes$(LANES)
LANES_RTL  := $(BUILD)/rtl$(VARIANT)
RTL_FILES  := $(patsubst $(RTL_DIR)/%,$(LANES_RTL)/%,$(sort $(wildcard $(RTL_DIR)/*.sv)))

$(LANES_RTL)/%.sv: $(RTL_DIR)/%.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES +=) *[0-9]+/\1 $(LANES)/' $< > $@
endif

TILE       := $(BUILD)/minv_tile$(VARIANT)
TOP        := $(BUILD)/minv$(VARIANT)
TILE_SDC   := constraints/minv_tile.sdc
TOP_SDC    := constraints/minv.sdc
FLOW_FILES  = tools/tools.mk flow/common.mk $(wildcard flow/*.tcl)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# runs again when the content of its inputs changes, not their dates.
.PHONY: FORCE
FORCE:

# $(call stamp,file list)
stamp = @mkdir -p $(@D); cat $(1) | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth-tile synth-top
synth-tile: $(TILE)/synth/minv_tile.v
synth-top:  $(TOP)/synth/minv.v

$(TILE)/synth.stamp: FORCE $(RTL_FILES)
	$(call stamp,$(RTL_FILES) $(TILE_SDC) tools/synth.tcl tools/tools.mk)

$(TILE)/synth/minv_tile.v: $(TILE)/synth.stamp
	$(call synthesize,minv_tile,$(TILE)/synth,$(TILE_SDC),$(RTL_FILES),,)

# The tile is a black box at the top until its layout gives views.
$(TOP)/synth.stamp: FORCE $(RTL_FILES)
	$(call stamp,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk)

$(TOP)/synth/minv.v: $(TOP)/synth.stamp
	$(call synthesize,minv,$(TOP)/synth,$(TOP_SDC),$(RTL_FILES),minv_tile,$(SRAM_LIB))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) level, $(2) build folder, $(3) netlist, $(4) constraints
define layout_stages
.PHONY: floorplan-$(1) gpl-$(1) place-$(1)
floorplan-$(1): $(2)/floorplan.done
gpl-$(1):       $(2)/gpl.done
place-$(1):     $(2)/place.done

$(2)/floorplan.stamp: FORCE $(3)
	$$(call stamp,$(3) $(4) flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $(FLOW_FILES))

$(2)/floorplan.done: $(2)/floorplan.stamp
	rm -rf $(2)/orfs
	$$(call layout,flow/$(1)/config.mk,$(2)/orfs,$(3),do-yosys do-1_synth do-floorplan)
	touch $$@

$(2)/gpl.done: $(2)/floorplan.done
	$$(call layout,flow/$(1)/config.mk,$(2)/orfs,$(3),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	touch $$@

$(2)/place.done: $(2)/gpl.done
	$$(call layout,flow/$(1)/config.mk,$(2)/orfs,$(3),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	touch $$@
endef

$(eval $(call layout_stages,minv_tile,$(TILE),$(TILE)/synth/minv_tile.v,$(TILE_SDC)))
$(eval $(call layout_stages,minv,$(TOP),$(TOP)/synth/minv.v,$(TOP_SDC)))

.PHONY: floorplan-tile gpl-tile place-tile floorplan-top gpl-top place-top
floorplan-tile: floorplan-minv_tile
gpl-tile:       gpl-minv_tile
place-tile:     place-minv_tile
floorplan-top:  floorplan-minv
gpl-top:        gpl-minv
place-top:      place-minv

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

.PHONY: route-tile route-top gds signoff
route-tile route-top gds signoff:
	@echo "$@: not written yet" >&2; exit 1

.PHONY: clean
clean:
	rm -rf $(BUILD)/minv_tile* $(BUILD)/minv $(BUILD)/minv_lanes* $(BUILD)/rtl_lanes*
