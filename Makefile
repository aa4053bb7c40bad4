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

# The released top and tile are built from a copy of rtl/ with the ECO
# patches applied (flow/minv/sources.mk). LANES=n synthesizes a copy of the
# frozen sources with the package's lane count changed, in a build folder of
# its own.
ifeq ($(LANES),)
VARIANT    :=
RTL_FILES  := $(patsubst $(RTL_DIR)/%,$(BUILD)/minv/src/rtl/%,$(sort $(wildcard $(RTL_DIR)/*.sv)))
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
TILE_LEVEL := minv_tile
TOP_LEVEL  := minv
TILE_CONFIG := flow/minv_tile/config.mk
TOP_CONFIG  := flow/minv/config.mk

# DERIVATIVE=x2 builds the two-lane derivative (release 2.0) with the same
# stages, from its own sources (flow/minv_x2/sources.mk), in the build
# folders of its levels minv_x2_tile and minv_x2. make signoff-x2 and
# make handoff-x2 call it.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),x2)
VARIANT     := _x2
RTL_FILES   := $(patsubst $(RTL_DIR)/%,$(BUILD)/minv_x2/src/rtl/%,$(sort $(wildcard $(RTL_DIR)/*.sv)))
TILE        := $(BUILD)/minv_x2_tile
TOP         := $(BUILD)/minv_x2
TILE_LEVEL  := minv_x2_tile
TOP_LEVEL   := minv_x2
TILE_CONFIG := flow/minv_x2_tile/config.mk
TOP_CONFIG  := flow/minv_x2/config.mk
TILE_BASE_FILES := flow/minv_tile/config.mk $(wildcard flow/minv_tile/*.tcl)
TOP_BASE_FILES  := flow/minv/config.mk $(wildcard flow/minv/*.tcl)
else ifneq ($(DERIVATIVE),)
$(error DERIVATIVE=$(DERIVATIVE): only x2 is defined)
endif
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
# Several makes may hash one stamp at once (the integration lanes do), so
# each writes its own temporary file, named by its shell's process id.
stamp = @mkdir -p $(@D); cat $(1) | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Checks bound into the RTL's modules (tests/bench), compiled with the
# sign-off bench into a bench of the project's own
BENCH_CHECKS := tests/bench/minv_bench_pkg.sv \
	$(filter-out %/minv_bench_pkg.sv,$(sort $(wildcard tests/bench/*.sv)))

# Sources of the released top and of the two-lane derivative
include flow/minv/sources.mk
include flow/minv_x2/sources.mk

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

# $(1) design, $(2) build folder, $(3) netlist, $(4) constraints, $(5) macro
# views, $(6) layout settings file, $(7) the files of the settings that it
# includes (a derivative's)
define layout_stages
.PHONY: floorplan-$(1) gpl-$(1) place-$(1)
floorplan-$(1): $(2)/floorplan.done
gpl-$(1):       $(2)/gpl.done
place-$(1):     $(2)/place.done

$(2)/floorplan.stamp: FORCE $(3) $(5)
	$$(call stamp,$(3) $(4) $(5) $(6) $(wildcard $(dir $(6))*.tcl) $(FLOW_FILES) $(7))

$(2)/floorplan.done: $(2)/floorplan.stamp
	rm -rf $(2)/orfs
	$$(call layout,$(6),$(2)/orfs,$(3),do-yosys do-1_synth do-floorplan,$(LAYOUT_SETTINGS))
	touch $$@

$(2)/gpl.done: $(2)/floorplan.done
	$$(call layout,$(6),$(2)/orfs,$(3),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(LAYOUT_SETTINGS))
	touch $$@

# Timing is repaired once more after detailed placement, and that database
# stands as the placed one.
$(2)/place.done: $(2)/gpl.done
	$$(call layout,$(6),$(2)/orfs,$(3),do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing,$(LAYOUT_SETTINGS))
	cp $(2)/orfs/results/asap7/$(1)/base/3_6_place_repair_timing.odb $(2)/orfs/results/asap7/$(1)/base/3_place.odb
	touch $$@

# DEF and netlist of each stage, for sign-off's early run and the checks
$(2)/floorplan.def: $(2)/floorplan.done
	EXPORT_ODB=$(2)/orfs/results/asap7/$(1)/base/2_floorplan.odb EXPORT_DEF=$$@ \
	EXPORT_NETLIST=$(2)/floorplan.v $$(call layout_tcl,flow/export.tcl,$(2)/floorplan_export.log)

$(2)/gpl.def: $(2)/gpl.done
	EXPORT_ODB=$(2)/orfs/results/asap7/$(1)/base/3_3_place_gp.odb EXPORT_DEF=$$@ \
	EXPORT_NETLIST=$(2)/gpl.v $$(call layout_tcl,flow/export.tcl,$(2)/gpl_export.log)

$(2)/placed.def: $(2)/place.done
	EXPORT_ODB=$(2)/orfs/results/asap7/$(1)/base/3_place.odb EXPORT_DEF=$$@ \
	EXPORT_NETLIST=$(2)/placed.v $$(call layout_tcl,flow/export.tcl,$(2)/placed_export.log)
endef

# The top takes the tile's abstract and timing views from its last stage.
TILE_VIEWS      := $(TILE)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/minv_tile.lef $(TILE_VIEWS)/minv_tile_WC.lib $(TILE_VIEWS)/minv_tile_BC.lib
# The SRAM abstract is the copy of this build's top (flow/minv/backend.mk),
# which the floorplan already reads.
LAYOUT_SETTINGS := TILE_VIEWS=$(abspath $(TILE_VIEWS)) SRAM_LEF=$(abspath $(TOP)/sram/fakeram_256x64.lef)

# $(call tile_view,corner,libraries,further settings)
tile_view = VIEW_ODB=$(TILE)/orfs/results/asap7/minv_tile/base/3_place.odb VIEW_SDC=$(TILE_SDC) \
	SIGNOFF_MODE=func MINV_VIEW_SDC=1 VIEW_CORNER=$(1) VIEW_LIBS='$(2)' \
	VIEW_LIB_OUT=$(TILE_VIEWS)/minv_tile_$(1).lib $(3) \
	$(call layout_tcl,flow/minv_tile/views.tcl,$(TILE_VIEWS)/$(1).log)

# The abstract is composed from two (scripts/abstract_pins.py).
TILE_ABSTRACT_ODB = $(TILE)/orfs/results/asap7/minv_tile/base/3_place.odb

$(TILE_VIEWS)/views.done: $(TILE)/place.done flow/minv_tile/views.tcl tools/tile_abstract.tcl scripts/abstract_pins.py
	@mkdir -p $(@D)
	$(call tile_view,WC,$(SLOW_LIBS),VIEW_LEF_OUT=$(TILE_VIEWS)/minv_tile_closed.lef)
	VIEW_ODB=$(TILE_ABSTRACT_ODB) VIEW_LEF_EDGE=$(TILE_VIEWS)/minv_tile_edge.lef \
	  $(call layout_tcl,tools/tile_abstract.tcl,$(TILE_VIEWS)/abstract.log)
	$(PYTHON) scripts/abstract_pins.py $(TILE_VIEWS)/minv_tile_edge.lef $(TILE_VIEWS)/minv_tile_closed.lef \
	  $(TILE)/orfs/results/asap7/minv_tile/base/6_final.gds $(TILE_VIEWS)/minv_tile.lef
	$(call tile_view,BC,$(FAST_LIBS))
	touch $@

$(TILE_VIEW_FILES): $(TILE_VIEWS)/views.done

$(eval $(call layout_stages,minv_tile,$(TILE),$(TILE)/synth/minv_tile.v,$(TILE_SDC),,$(TILE_CONFIG),$(TILE_BASE_FILES)))
$(eval $(call layout_stages,minv,$(TOP),$(TOP)/synth/minv.v,$(TOP_SDC),$(TILE_VIEW_FILES),$(TOP_CONFIG),$(TOP_BASE_FILES)))

.PHONY: floorplan-tile gpl-tile place-tile floorplan-top gpl-top place-top
floorplan-tile: floorplan-minv_tile
gpl-tile:       gpl-minv_tile
place-tile:     place-minv_tile
floorplan-top:  floorplan-minv
gpl-top:        gpl-minv
place-top:      place-minv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECKS      := $(BUILD)/checks$(VARIANT)
KIT_LEFS    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_LEFS   := $(KIT_LEFS)
TILE_LIBS   := $(SLOW_LIBS)
TOP_LEFS    := $(KIT_LEFS) $(TILE_VIEWS)/minv_tile.lef $(KIT_DIR)/lef/fakeram_256x64.lef
TOP_LIBS    := $(SLOW_LIBS) $(TILE_VIEWS)/minv_tile_WC.lib $(SRAM_LIB)

# $(call check_tcl,script,design,log,settings,level)
check_tcl = CHECK_DESIGN=$(2) CHECK_LIBS='$($(or $(5),TILE)_LIBS)' CHECK_LEFS='$($(or $(5),TILE)_LEFS)' $(4) \
	$(call layout_tcl,$(1),$(3))

# $(call expect_fail,command,output,message,log): passes only where the
# command fails and its output or log holds the message, so that no other
# fault stands in
expect_fail = @mkdir -p $(CHECKS); if ( $(1) ) > $(2) 2>&1; then \
	echo "$@: a bad input passed, see $(2)" >&2; exit 1; \
	elif ! grep -q -- '$(3)' $(2) $(4); then \
	echo "$@: the bad input failed for another reason, see $(2)" >&2; exit 1; \
	else echo "$@: the bad input failed with: $(3)"; fi

# A derivative's levels are checked as the design they derive from, against
# their own limits and with their own settings added.
CHECK_FLOW_TILE = $(if $(DERIVATIVE),CHECK_FLOW_CONFIG=$(TILE_CONFIG))
CHECK_FLOW_TOP  = $(if $(DERIVATIVE),CHECK_FLOW_CONFIG=$(TOP_CONFIG))
TILE_FLOORPLAN_SETTINGS = CHECK_LEVEL=minv_tile CHECK_NETLIST=$(TILE)/synth/minv_tile.v \
	CHECK_LIMITS=signoff/$(TILE_LEVEL).limits.toml $(CHECK_FLOW_TILE)
TOP_FLOORPLAN_SETTINGS  = CHECK_LEVEL=minv CHECK_NETLIST=$(TOP)/synth/minv.v \
	CHECK_LIMITS=signoff/$(TOP_LEVEL).limits.toml $(CHECK_FLOW_TOP)
SIGNED_FLOORPLAN_SETTINGS = CHECK_LEVEL=minv CHECK_NETLIST=$(SIGNED_NETLIST) \
	CHECK_LIMITS=signoff/$(TOP_LEVEL).limits.toml $(CHECK_FLOW_TOP)

.PHONY: checks checks-bad check-slvt-tile check-outline-tile check-floorplan-tile check-placed-tile
.PHONY: check-slvt-tile-bad check-outline-tile-bad check-floorplan-tile-bad check-barred-tile-bad
.PHONY: check-placed-tile-bad check-placed-top-bad check-drop-bad
.PHONY: check-floorplan-final-tile check-slvt-top check-floorplan-top check-placed-top
checks: check-slvt-tile check-outline-tile check-floorplan-tile check-placed-tile check-floorplan-final-tile \
	check-slvt-top check-floorplan-top check-placed-top
checks-bad: check-slvt-tile-bad check-outline-tile-bad check-floorplan-tile-bad check-barred-tile-bad \
	check-placed-tile-bad check-placed-top-bad check-drop-bad

check-slvt-tile: $(TILE)/synth/minv_tile.v $(TILE)/placed.def
	$(PYTHON) scripts/check_slvt.py $(TILE)/synth/minv_tile.v
	$(PYTHON) scripts/check_slvt.py $(TILE)/placed.def

check-outline-tile: $(TILE)/floorplan.done
	@mkdir -p $(CHECKS)
	$(call check_tcl,scripts/check_outline.tcl,$(TILE)/orfs/results/asap7/minv_tile/base/2_floorplan.odb,$(CHECKS)/outline_tile.log)
	@tail -2 $(CHECKS)/outline_tile.log

check-floorplan-tile: $(TILE)/place.done
	@mkdir -p $(CHECKS)
	$(call check_tcl,scripts/check_floorplan.tcl,$(TILE)/orfs/results/asap7/minv_tile/base/3_place.odb,$(CHECKS)/floorplan_tile.log,$(TILE_FLOORPLAN_SETTINGS))
	@tail -3 $(CHECKS)/floorplan_tile.log

# The routed tile, which the top's views need in any case
check-floorplan-final-tile: $(TILE)/gds.done
	@mkdir -p $(CHECKS)
	$(call check_tcl,scripts/check_floorplan.tcl,$(TILE_RESULTS)/6_final.odb,$(CHECKS)/floorplan_final_tile.log,$(TILE_FLOORPLAN_SETTINGS))
	@tail -3 $(CHECKS)/floorplan_final_tile.log

check-placed-tile: $(TILE)/gpl.done
	@mkdir -p $(CHECKS)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode CHECK_SDC=$(TILE_SDC) $(call check_tcl,scripts/check_placed.tcl,$(TILE)/orfs/results/asap7/minv_tile/base/3_3_place_gp.odb,$(CHECKS)/placed_tile_$$mode.log) \
	  && tail -1 $(CHECKS)/placed_tile_$$mode.log || exit 1; \
	done

check-slvt-top: $(TOP)/synth/minv.v $(TOP)/placed.def
	$(PYTHON) scripts/check_slvt.py $(TOP)/synth/minv.v
	$(PYTHON) scripts/check_slvt.py $(TOP)/placed.def

check-floorplan-top: $(TOP)/place.done
	@mkdir -p $(CHECKS)
	$(call check_tcl,scripts/check_floorplan.tcl,$(TOP)/orfs/results/asap7/minv/base/3_place.odb,$(CHECKS)/floorplan_top.log,$(TOP_FLOORPLAN_SETTINGS),TOP)
	@tail -3 $(CHECKS)/floorplan_top.log

check-placed-top: $(TOP)/gpl.done
	@mkdir -p $(CHECKS)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode CHECK_SDC=$(TOP_SDC) $(call check_tcl,scripts/check_placed.tcl,$(TOP)/orfs/results/asap7/minv/base/3_3_place_gp.odb,$(CHECKS)/placed_top_$$mode.log,,TOP) \
	  && tail -1 $(CHECKS)/placed_top_$$mode.log || exit 1; \
	done

# Bad inputs, each of which its check must refuse
check-slvt-tile-bad: $(TILE)/synth/minv_tile.v
	@mkdir -p $(CHECKS)
	sed -E 's/_ASAP7_75t_(L|R)\b/_ASAP7_75t_SL/g' $< > $(CHECKS)/all_slvt.v
	$(call expect_fail,$(PYTHON) scripts/check_slvt.py $(CHECKS)/all_slvt.v,$(CHECKS)/slvt_bad.log,SLVT share)

check-outline-tile-bad: $(TILE)/floorplan.def
	@mkdir -p $(CHECKS)
	awk '/^DIEAREA/ { $$8 = int($$8 * 0.9) } { print }' $< > $(CHECKS)/short_die.def
	$(call expect_fail,$(call check_tcl,scripts/check_outline.tcl,$(CHECKS)/short_die.def,$(CHECKS)/outline_bad.log),$(CHECKS)/outline_bad.out,FAIL outline,$(CHECKS)/outline_bad.log)

check-floorplan-tile-bad: $(TILE)/placed.def
	@mkdir -p $(CHECKS)
	awk '/^ *- west_in_data\[0\] / { moved = 1 } moved && /(FIXED|PLACED)/ { sub(/\( [0-9]+ /, "( 20000 "); moved = 0 } { print }' $< > $(CHECKS)/moved_pin.def
	$(call expect_fail,$(call check_tcl,scripts/check_floorplan.tcl,$(CHECKS)/moved_pin.def,$(CHECKS)/floorplan_bad.log,$(TILE_FLOORPLAN_SETTINGS)),$(CHECKS)/floorplan_bad.out,FAIL pins: west_in_data,$(CHECKS)/floorplan_bad.log)

# One inverter of the placed tile at a barred size. Repair has not yet run at
# global placement, so this is the only barred cell.
check-barred-tile-bad: $(TILE)/gpl.def
	@mkdir -p $(CHECKS)
	awk '!swapped && / INVx1_ASAP7_75t_R \+ / { sub(/ INVx1_ASAP7_75t_R /, " INVxp33_ASAP7_75t_R "); swapped = 1 } { print } END { exit !swapped }' $< > $(CHECKS)/barred_cell.def
	$(call expect_fail,$(call check_tcl,scripts/check_floorplan.tcl,$(CHECKS)/barred_cell.def,$(CHECKS)/barred_bad.log,$(TILE_FLOORPLAN_SETTINGS)),$(CHECKS)/barred_bad.out,FAIL barred cells: 1 (INVxp33_ASAP7_75t_R 1),$(CHECKS)/barred_bad.log)

check-placed-tile-bad: $(TILE)/gpl.def
	@mkdir -p $(CHECKS)
	(cat $(TILE_SDC); echo 'set_false_path -from [get_ports no_such_port]') > $(CHECKS)/unmatched.sdc
	grep -v 'test_out$$' $(TILE_SDC) > $(CHECKS)/open_end.sdc
	sed 's/ ( \* VDD )//' $< > $(CHECKS)/open_supply.def
	$(call expect_fail,CHECK_SDC=$(CHECKS)/unmatched.sdc $(call check_tcl,scripts/check_placed.tcl,$<,$(CHECKS)/placed_bad_sdc.log),$(CHECKS)/placed_bad_sdc.out,matches nothing,$(CHECKS)/placed_bad_sdc.log)
	$(call expect_fail,CHECK_SDC=$(CHECKS)/open_end.sdc $(call check_tcl,scripts/check_placed.tcl,$<,$(CHECKS)/placed_bad_end.log),$(CHECKS)/placed_bad_end.out,unconstrained endpoints,$(CHECKS)/placed_bad_end.log)
	$(call expect_fail,CHECK_SDC=$(TILE_SDC) $(call check_tcl,scripts/check_placed.tcl,$(CHECKS)/open_supply.def,$(CHECKS)/placed_bad_supply.log),$(CHECKS)/placed_bad_supply.out,FAIL supply,$(CHECKS)/placed_bad_supply.log)

# An SRAM moved off the die
check-placed-top-bad: $(TOP)/gpl.def
	@mkdir -p $(CHECKS)
	awk '!moved && / fakeram_256x64 \+ FIXED / { sub(/\( [0-9]+ [0-9]+ \)/, "( 9000000 9000000 )"); moved = 1 } { print }' $< > $(CHECKS)/macro_off_die.def
	$(call expect_fail,CHECK_SDC=$(TOP_SDC) $(call check_tcl,scripts/check_placed.tcl,$(CHECKS)/macro_off_die.def,$(CHECKS)/placed_bad_macro.log,,TOP),$(CHECKS)/placed_bad_macro.out,lies outside the die,$(CHECKS)/placed_bad_macro.log)

# A rail whose drops add up past the block's budget, and a top without figures
check-drop-bad:
	@mkdir -p $(CHECKS)/drop_bad/tile $(CHECKS)/drop_bad/top $(CHECKS)/drop_bad/empty
	echo '{"checks": {"ir": {"items": [{"name": "drop/VDD", "text": "0.9 % (at most 1)"}, {"name": "drop/VSS", "text": "0.8 % (at most 1)"}]}}}' \
	  > $(CHECKS)/drop_bad/tile/report.json
	echo '{"checks": {"ir": {"items": [{"name": "drop/VDD", "text": "2.3 % (at most 2)"}, {"name": "drop/VSS", "text": "1.9 % (at most 2)"}]}}}' \
	  > $(CHECKS)/drop_bad/top/report.json
	$(call expect_fail,$(PYTHON) scripts/check_drop.py $(CHECKS)/drop_bad/tile $(CHECKS)/drop_bad/top,$(CHECKS)/drop_bad.out,FAIL drop: VDD 0.90 + 2.30 = 3.20%)
	$(call expect_fail,$(PYTHON) scripts/check_drop.py $(CHECKS)/drop_bad/tile $(CHECKS)/drop_bad/empty,$(CHECKS)/drop_missing.out,FAIL drop: VDD 0.90 + missing)

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# Clock tree, routing, GDS, views and sign-off of each level
include flow/minv_tile/backend.mk
include flow/minv/backend.mk
include flow/minv_eco1/bench.mk
include flow/minv/bench.mk
include flow/minv_x2/bench.mk
include tests/bench/checks.mk
include flow/minv_x2/checks_bad.mk
include flow/minv_x2_tile/checks_bad.mk
include tests/proofs/top_proofs.mk
include tests/accuracy.mk

# The top that is signed off and handed off
SIGNED_RESULTS := $(TOP_RESULTS)
SIGNED_SIGNOFF  = $(SIGNOFF_OUT)/$(TOP_LEVEL)
SIGNED_NETLIST := $(TOP_NETLIST)

# Equivalence of the tile's placed netlist with its RTL
-include tools/equivalence.mk

# Scan shift through the routed netlists, and the four-state reset run
SCAN_BUILD        := $(abspath $(BUILD))/scan_sim$(VARIANT)
SCAN_TILE_RESULTS := $(abspath $(TILE_RESULTS))
SCAN_TOP_RESULTS  := $(abspath $(SIGNED_RESULTS))
FOURSTATE_BUILD   := $(abspath $(BUILD))/fourstate$(VARIANT)
FOURSTATE_DESIGN  := designs/$(TOP_LEVEL).json
ifeq ($(DERIVATIVE),x2)
FOURSTATE_SRC     := $(X2_SRC)
FOURSTATE_SOURCES := $(X2)/src.done
else
FOURSTATE_SRC     := $(ONE_SRC)
FOURSTATE_SOURCES := $(ONE)/src.done
endif
include tools/scan_shift.mk
include tools/fourstate_run.mk

fourstate $(FOURSTATE_BAD)/rtl.done: $(FOURSTATE_SOURCES)

# Resets and crossings with modelled synchronizers, and their four-state
# power-up run
include tools/crossings_run.mk

# The four-state run on the routed netlists of the signed-off top and the tile
.PHONY: fourstate-netlist
fourstate-netlist: $(SCAN_CELLS)
	$(call fourstate_orders,$(FOURSTATE_BUILD)/netlist,$(abspath $(SIGNED_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v) \
	  $(foreach cells,$(SCAN_CELLS),-v $(cells)))

# The four-state run on the synthesized netlists of the top and the tile,
# which CI can build. The tile's modules are renamed, since the two netlists
# were synthesized apart and share module names.
FOURSTATE_SYNTH_TILE := $(FOURSTATE_BUILD)/synth/minv_tile.v

$(FOURSTATE_SYNTH_TILE): $(TILE)/synth/minv_tile.v tests/fourstate/prefix_modules.py
	mkdir -p $(@D)
	$(PYTHON) tests/fourstate/prefix_modules.py $< minv_tile tile_ $@

.PHONY: fourstate-synth fourstate-synth-bad
fourstate-synth: $(TOP)/synth/minv.v $(FOURSTATE_SYNTH_TILE) $(SCAN_CELLS)
	$(call fourstate_orders,$(FOURSTATE_BUILD)/synth,$(abspath $(TOP)/synth/minv.v) $(FOURSTATE_SYNTH_TILE) \
	  $(foreach cells,$(SCAN_CELLS),-v $(cells)))

# The same run on the top synthesized from its sources with ECO 4's patch
# taken back out must fail with gram_tready unknown
FOURSTATE_NO_ECO4 := $(FOURSTATE_BUILD)/no_eco4

$(FOURSTATE_NO_ECO4)/rtl.done: $(FOURSTATE_SOURCES) eco/eco4/rtl.patch
	rm -rf $(FOURSTATE_NO_ECO4)
	mkdir -p $(FOURSTATE_NO_ECO4)
	cp -r $(FOURSTATE_SRC)/rtl $(FOURSTATE_NO_ECO4)/rtl
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(FOURSTATE_NO_ECO4) -i $(abspath eco/eco4/rtl.patch)
	touch $@

$(FOURSTATE_NO_ECO4)/synth/minv.v: $(FOURSTATE_NO_ECO4)/rtl.done
	$(call synthesize,minv,$(FOURSTATE_NO_ECO4)/synth,$(TOP_SDC),$(patsubst $(RTL_DIR)/%,$(FOURSTATE_NO_ECO4)/rtl/%,$(sort $(wildcard $(RTL_DIR)/*.sv))),minv_tile,$(SRAM_LIB))

fourstate-synth-bad: $(FOURSTATE_NO_ECO4)/synth/minv.v $(FOURSTATE_SYNTH_TILE) $(SCAN_CELLS)
	$(call fourstate_run,$(FOURSTATE_NO_ECO4)/together,$(FOURSTATE_NO_ECO4)/synth/minv.v $(FOURSTATE_SYNTH_TILE) \
	  $(foreach cells,$(SCAN_CELLS),-v $(cells)),together); \
	test $$status -ne 0 && grep -q '^FOURSTATE FAILED' $(FOURSTATE_NO_ECO4)/together/run.log && \
	grep -Eq '^gram_tready +unknown at +[1-9]' $(FOURSTATE_NO_ECO4)/together/run.log && echo "the top without ECO 4 failed as it must"

# The two-lane derivative's four-state runs
.PHONY: fourstate-x2 fourstate-synth-x2 fourstate-synth-bad-x2
fourstate-x2 fourstate-synth-x2 fourstate-synth-bad-x2:
	$(MAKE) --no-print-directory DERIVATIVE=x2 $(subst -x2,,$@)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The tile and the top from a clean checkout. The command runs at both
# levels and the project's checks after it, even where a level failed, and
# the target fails at the end if anything failed.
.PHONY: signoff signoff-build signoff-checks
signoff-build: $(TILE)/gds.done $(TILE_VIEWS)/views.done $(TOP)/eco.done $(TOP)/gds.done $(TOP)/clock_report.txt

# Only SIGNOFF PASS counts at either level; OPEN exits 0 but fails here.
signoff:
	$(MAKE) signoff-build
	@mkdir -p $(SIGNOFF_CHECKS_OUT); status=0; \
	for level in tile top; do \
	  $(MAKE) --no-print-directory signoff-$$level 2>&1 | tee $(SIGNOFF_CHECKS_OUT)/signoff_$$level.log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_CHECKS_OUT)/signoff_$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	grep -h '^SIGNOFF ' $(SIGNOFF_CHECKS_OUT)/signoff_tile.log $(SIGNOFF_CHECKS_OUT)/signoff_top.log; \
	exit $$status

# The two-lane derivative (release 2.0): its tile and top from their own
# synthesis, the command at minv_x2_tile and then at minv_x2, whose levels
# check reads the tile's run, and the project's checks on its databases.
# Release 1.1's targets above are not changed by it.
.PHONY: signoff-x2 signoff-build-x2 handoff-x2 picture-x2
ifeq ($(DERIVATIVE),)
signoff-x2 signoff-build-x2 handoff-x2 picture-x2:
	$(MAKE) --no-print-directory DERIVATIVE=x2 $@

# The routed one-lane top coloured by unit, in runs/ for the README
.PHONY: picture-top
picture-top: $(TOP)/gds.done
	$(PYTHON) scripts/top_picture.py $(TOP_RESULTS)/6_final.def runs/top_routed_units.png $(TOP_LEFS)
else
# The routed top coloured by unit and the routed tile with its slices, in
# runs/ for the README and the records
picture-x2: $(TOP)/gds.done $(TILE)/gds.done
	$(PYTHON) scripts/top_picture.py $(TOP_RESULTS)/6_final.def runs/x2_top_routed_units.png $(TOP_LEFS)
	$(PYTHON) scripts/tile_picture.py $(TILE_RESULTS)/6_final.def $(SLICE_SITES) runs/x2_tile_routed.png $(KIT_LEFS)

signoff-build-x2: $(TILE)/gds.done $(TILE_VIEWS)/views.done $(TOP)/eco.done $(TOP)/gds.done $(TOP)/clock_report.txt

signoff-x2:
	$(MAKE) signoff-build-x2
	@mkdir -p $(SIGNOFF_CHECKS_OUT); status=0; \
	for level in tile top; do \
	  $(MAKE) --no-print-directory signoff-$$level 2>&1 | tee $(SIGNOFF_CHECKS_OUT)/signoff_$$level.log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_CHECKS_OUT)/signoff_$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	grep -h '^SIGNOFF ' $(SIGNOFF_CHECKS_OUT)/signoff_tile.log $(SIGNOFF_CHECKS_OUT)/signoff_top.log; \
	exit $$status

handoff-x2: handoff
endif

# The project's checks read the results of a build and build nothing, so they
# can run on an existing build. Each prints one verdict line, and its logs go
# to SIGNOFF_CHECKS_OUT.
SIGNOFF_CHECKS_OUT = $(BUILD)/signoff_checks$(VARIANT)
SIGNOFF_CHECKS     = final-scan final-fourstate final-flat-timing final-slvt final-slices \
                     final-floorplan final-drop final-clock final-bench-checks

signoff-checks:
	@CHECK_LOGS=$(SIGNOFF_CHECKS_OUT) scripts/signoff_checks.sh $(SIGNOFF_CHECKS)

# $(call verdict,name,status,figure)
verdict = if [ $(2) -eq 0 ]; then echo "PASS $(1): $(3)"; else echo "FAIL $(1): $(3)"; exit 1; fi

# $(call check_summary,log,sed script): the figures that the script picks from
# a passed check's log, or the check's failures
check_summary = if grep -q ': passed$$' $(1); then sed -n '$(2)' $(1) | awk '{ printf "%s%s", sep, $$0; sep = ", " }'; \
	elif grep -q '^FAIL' $(1); then grep '^FAIL' $(1) | sed 's/^FAIL //; s/ ([^)]*)$$//' | awk '{ printf "%s%s", sep, $$0; sep = ", " }'; \
	else echo "did not finish, see $(1)"; fi

.PHONY: $(SIGNOFF_CHECKS)
final-scan:
	@mkdir -p $(SIGNOFF_CHECKS_OUT); rm -f $(SCAN_BUILD)/tile/run.log $(SCAN_BUILD)/top/run.log
	@$(MAKE) --no-print-directory -k scan-sim > $(SIGNOFF_CHECKS_OUT)/scan_shift.log 2>&1; status=$$?; \
	tile=$$(cat $(SCAN_BUILD)/tile/run.log 2>/dev/null | grep -c ' pass$$'); \
	top=$$(cat $(SCAN_BUILD)/top/run.log 2>/dev/null | grep -c ' pass$$'); \
	[ "$$tile" -eq 4 ] && [ "$$top" -eq 36 ] || status=1; \
	figure="$$top of 36 chains shift through the routed top, $$tile of 4 through the routed tile"; \
	$(call verdict,scan-shift,$$status,$$figure)

final-fourstate:
	@mkdir -p $(SIGNOFF_CHECKS_OUT); rm -rf $(FOURSTATE_BUILD)/netlist
	@$(MAKE) --no-print-directory fourstate-netlist > $(SIGNOFF_CHECKS_OUT)/fourstate.log 2>&1; status=$$?; \
	passed=0; unknown=; \
	for order in $(FOURSTATE_ORDERS); do \
	  log=$(FOURSTATE_BUILD)/netlist/$$order/run.log; \
	  grep -q '^FOURSTATE PASSED' $$log 2>/dev/null && passed=$$((passed + 1)); \
	  unknown="$$unknown$$(awk -v order=$$order '$$2 == "unknown" && $$4 > 0 { printf " %s %s at %d;", order, $$1, $$4 }' $$log 2>/dev/null)"; \
	done; \
	[ $$passed -eq $(words $(FOURSTATE_ORDERS)) ] || status=1; \
	figure=$$(sed -n 's/, end at .*//p' $(FOURSTATE_BUILD)/netlist/together/run.log 2>/dev/null | head -1); \
	figure="$$passed of $(words $(FOURSTATE_ORDERS)) power-up orders passed at the minimum reset lengths, together: $${figure:-no summary}, control outputs unknown:$${unknown:- none}"; \
	$(call verdict,fourstate,$$status,$$figure)

final-flat-timing:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@$(MAKE) --no-print-directory flat-timing > $(SIGNOFF_CHECKS_OUT)/flat_timing.log 2>&1; status=$$?; \
	runs=$$(ls $(FLAT_OUT)/*.summary 2>/dev/null | wc -l); [ $$runs -eq 4 ] || status=1; \
	figure=$$(cat $(FLAT_OUT)/*.summary 2>/dev/null | awk '{ \
	    setup = NR == 1 || $$5 < setup ? $$5 : setup; hold = NR == 1 || $$10 < hold ? $$10 : hold; \
	    chain = NR == 1 || $$15 < chain ? $$15 : chain } \
	  END { if (NR) printf "setup %+.1f ps, hold %+.1f ps, chain hold %+.1f ps", setup, hold, chain }'); \
	figure="$${figure:-no figure}, $$runs of 4 runs (func and shift at SS and FF)"; \
	$(call verdict,flat-timing,$$status,$$figure)

# The sign-off bench's runs with the checks of tests/bench bound in, on the
# top's RTL, at two lanes or at one
BENCH_CHECKS_LEVEL = $(if $(DERIVATIVE),x2,minv)

final-bench-checks:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@$(MAKE) --no-print-directory bench-checks-$(BENCH_CHECKS_LEVEL) > $(SIGNOFF_CHECKS_OUT)/bench_checks.log 2>&1; status=$$?; \
	runs=$$(sed -n 's/^checked_bench: \(.*\)$$/\1/p' $(SIGNOFF_CHECKS_OUT)/bench_checks.log); \
	margin=$$(sed -n 's/^FIGURE collector_margin_cycles //p' $(SIGNOFF_CHECKS_OUT)/bench_checks.log); \
	figure="$${runs:-no summary}, collector margin $${margin:-unknown} cycles"; \
	$(call verdict,bench-checks,$$status,$$figure)

final-slvt:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@$(PYTHON) scripts/check_slvt.py $(TILE_RESULTS)/6_final.v > $(SIGNOFF_CHECKS_OUT)/slvt_tile.log 2>&1; tile=$$?; \
	$(PYTHON) scripts/check_slvt.py $(SIGNED_RESULTS)/6_final.v > $(SIGNOFF_CHECKS_OUT)/slvt_top.log 2>&1; top=$$?; \
	share() { sed -n 's/.*SLVT [0-9]* (\([0-9.]*%\))$$/\1/p' $$1 | grep . || echo unknown; }; \
	figure="tile $$(share $(SIGNOFF_CHECKS_OUT)/slvt_tile.log), top $$(share $(SIGNOFF_CHECKS_OUT)/slvt_top.log) of the cells (at most 28%)"; \
	$(call verdict,slvt,$$((tile + top)),$$figure)

final-slices:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@( CHECK_SITES=$(SLICE_SITES) $(CHECK_SLICES_X2) $(call check_tcl,scripts/check_slices.tcl,$(TILE_RESULTS)/6_final.def,$(SIGNOFF_CHECKS_OUT)/slices.log) ) > /dev/null; status=$$?; \
	figure=$$($(call check_summary,$(SIGNOFF_CHECKS_OUT)/slices.log,s/^Slice registers: //p)); \
	$(call verdict,slices,$$status,$$figure)

FLOORPLAN_FIGURES = s/^Placed utilization /utilization /p; s/^Barred cells .*: \([0-9]*\)$$/\1 barred cells/p; s/^Chain lengths: /chains /p

final-floorplan:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@( $(call check_tcl,scripts/check_floorplan.tcl,$(TILE_RESULTS)/6_final.odb,$(SIGNOFF_CHECKS_OUT)/floorplan_tile.log,$(TILE_FLOORPLAN_SETTINGS)) ) > /dev/null; tile=$$?; \
	( $(call check_tcl,scripts/check_floorplan.tcl,$(SIGNED_RESULTS)/6_final.odb,$(SIGNOFF_CHECKS_OUT)/floorplan_top.log,$(SIGNED_FLOORPLAN_SETTINGS),TOP) ) > /dev/null; top=$$?; \
	figure="tile $$($(call check_summary,$(SIGNOFF_CHECKS_OUT)/floorplan_tile.log,$(FLOORPLAN_FIGURES))); top $$($(call check_summary,$(SIGNOFF_CHECKS_OUT)/floorplan_top.log,$(FLOORPLAN_FIGURES)))"; \
	$(call verdict,floorplan,$$((tile + top)),$$figure)

final-drop:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@$(PYTHON) scripts/check_drop.py $(TILE_SIGNOFF) $(SIGNED_SIGNOFF) > $(SIGNOFF_CHECKS_OUT)/drop.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) drop:' $(SIGNOFF_CHECKS_OUT)/drop.log || { echo "FAIL drop: no verdict, see $(SIGNOFF_CHECKS_OUT)/drop.log"; exit 1; }; \
	exit $$status

# Clock arrival on the final databases with extracted wires, at SS and FF.
# The specification sets the step between neighbouring tiles (30 ps), which
# the top's report checks; the insertion delays and the tile's own skew are
# given beside it.
# $(call tile_clock_report,design,report,log)
tile_clock_report = rm -f $(2); \
	CHECK_DESIGN=$(1) CLOCK_REPORT=$(2) CLOCK_SDC=$(TILE_SDC) CHECK_LEFS='$(TILE_LEFS)' \
	CHECK_LIBS='$(TILE_LIBS)' CLOCK_CORNER=SS $(call layout_tcl,scripts/clock_report.tcl,$(3)_SS.log) && \
	CHECK_DESIGN=$(1) CLOCK_REPORT=$(2) CLOCK_SDC=$(TILE_SDC) CHECK_LEFS='$(TILE_LEFS)' \
	CHECK_LIBS='$(FAST_LIBS)' CLOCK_CORNER=FF $(call layout_tcl,scripts/clock_report.tcl,$(3)_FF.log)

# $(call report_values,report,line start): the figure of each corner, SS/FF
report_values = $$(sed -n 's/^$(2)[^0-9-]*\([-0-9.]*\).*/\1/p' $(1) 2>/dev/null | paste -sd/ -)

final-clock:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@export CLOCK_WIRES=extracted; \
	( $(call tile_clock_report,$(TILE_RESULTS)/6_final.odb,$(SIGNOFF_CHECKS_OUT)/clock_tile.txt,$(SIGNOFF_CHECKS_OUT)/clock_tile) ) > /dev/null; tile=$$?; \
	( $(call clock_report,$(SIGNED_RESULTS)/6_final.odb,$(SIGNOFF_CHECKS_OUT)/clock_top.txt,$(SIGNOFF_CHECKS_OUT)/clock_top,$(TOP_SDC)) ) > /dev/null; top=$$?; \
	step=$(call report_values,$(SIGNOFF_CHECKS_OUT)/clock_top.txt,Largest step between neighbours); \
	top_insertion=$(call report_values,$(SIGNOFF_CHECKS_OUT)/clock_top.txt,Mean arrival at the top); \
	tile_insertion=$(call report_values,$(SIGNOFF_CHECKS_OUT)/clock_tile.txt,Mean arrival at the registers); \
	tile_skew=$(call report_values,$(SIGNOFF_CHECKS_OUT)/clock_tile.txt,Skew over the registers); \
	missing=0; for value in "$$step" "$$top_insertion" "$$tile_insertion" "$$tile_skew"; do \
	  case "$$value" in */*) ;; *) missing=1 ;; esac; \
	done; \
	figure="step between neighbouring tiles $${step:-unknown} ps at SS/FF (at most 30), insertion top $${top_insertion:-unknown} ps, tile $${tile_insertion:-unknown} ps, tile skew $${tile_skew:-unknown} ps"; \
	$(call verdict,clock,$$((tile + top + missing)),$$figure)

.PHONY: clean
clean:
	rm -rf $(BUILD)/minv_tile* $(BUILD)/minv $(BUILD)/minv_lanes* $(BUILD)/rtl_lanes*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

# Three lanes side by side: release 1.1's simulations, its layout with the
# checks that read it, and the two-lane derivative's bench, bad inputs and
# early sign-off. Every step of a lane waits for the one before.
.PHONY: ci ci-unit-tile ci-unit-top ci-gates-bad ci-bench ci-early-tile ci-early-top
CI_SIMULATION := ci-bench bench-checks-minv eco1-bench-bad eco2-bench-bad ci-unit-tile ci-unit-top ci-gates-bad fourstate fourstate-bad \
		 crossings crossings-bad crossings-fourstate crossings-fourstate-bad
CI_LAYOUT     := gpl-tile checks checks-bad equivalence-tile equivalence-tile-bad ci-early-tile ci-early-top \
		 fourstate-synth fourstate-synth-bad \
		 accuracy rsqrt-sweep accuracy-bad tile-proofs tile-proofs-bad top-proofs-bad tile-checks-bad
CI_X2         := ci-x2-bench bench-checks-x2 collector-margin-bad bench-report-bad x2-unit x2-smoke x2-assert-bad top-checks-bad x2-lanes-bad x2-enable-bad x2-crossing-bad ci-early-x2-tile ci-early-x2-top \
		 fourstate-x2 fourstate-synth-x2 fourstate-synth-bad-x2
CI_STEPS      := $(CI_SIMULATION) $(CI_LAYOUT) $(CI_X2)

ci:
	scripts/ci.sh '$(CI_SIMULATION)' '$(CI_LAYOUT)' '$(CI_X2)'

ci-unit-tile:
	$(MAKE) -C tests/unit

ci-unit-top: $(ONE)/src.done
	$(MAKE) -f tests/unit/top.mk unit smoke UNIT_RTL=$(abspath $(ONE_SRC)/rtl)

# A clock gate held open, which the unit testbenches must refuse
ci-gates-bad:
	$(MAKE) -f tests/unit/top.mk gates-bad
	$(MAKE) -C tests/unit store-gates-bad

ci-bench: $(ONE)/src.done
	signoff run signoff/minv.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_bench


ci-early-tile: $(TILE)/gpl.def
	signoff run signoff/$(TILE_LEVEL).toml -j $(SIGNOFF_JOBS) --early $(TILE)/gpl.def --out $(SIGNOFF_OUT)/ci_early_tile$(VARIANT)

ci-early-top: $(TOP)/synth/minv.v $(TILE_VIEWS)/minv_tile.lef
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) --early $(TOP)/synth/minv.v --out $(SIGNOFF_OUT)/ci_early_top$(VARIANT)

# The derivative's levels, on its placed tile and its synthesized top, which
# reads the routed tile's views
.PHONY: ci-early-x2-tile ci-early-x2-top
ci-early-x2-tile ci-early-x2-top:
	$(MAKE) --no-print-directory DERIVATIVE=x2 $(subst -x2,,$@)

# Views of both levels for chip integration
include flow/handoff.mk
