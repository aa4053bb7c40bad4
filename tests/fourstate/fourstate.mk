# ============================================================================
# fourstate.mk : control outputs known after reset, from an all-X start
# ============================================================================

# make -f tests/fourstate/fourstate.mk fourstate, once a simulator include sets fourstate_simulate
# FOURSTATE_SIDEBAND=valid judges inv_tlast and inv_tuser only with inv_tvalid.

FOURSTATE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FOURSTATE_TESTS := $(FOURSTATE_ROOT)/tests/fourstate
FOURSTATE_BUILD ?= $(FOURSTATE_ROOT)/build/fourstate
FLOW_HOME       ?= /opt/orfs/flow

FOURSTATE_SIDEBAND ?= always
FOURSTATE_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOURSTATE_SRAM     := $(FOURSTATE_ROOT)/tb/models/fakeram_256x64.sv
FOURSTATE_DESIGN   ?= designs/minv.json

# The orders of the two resets at power-up that the bench applies, each pin
# at its minimum length (Lethem-MINV Specification, section 7.4)
FOURSTATE_ORDERS := together core_first reg_first apart

# Design files in the order the design description lists them
FOURSTATE_RTL := $(shell cd $(FOURSTATE_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(FOURSTATE_DESIGN)"))["files"]))')

# ----------------------------------------------------------------------------
# Bad copy
# ----------------------------------------------------------------------------

# The feeder's in_packet register loses its reset, which leaves gram_tready
# unknown. The copy must differ from the source, or the check would prove
# nothing.
FOURSTATE_BAD := $(FOURSTATE_BUILD)/bad_rtl

$(FOURSTATE_BAD)/rtl.done: $(addprefix $(FOURSTATE_ROOT)/,$(FOURSTATE_RTL))
	rm -rf $(FOURSTATE_BAD) && mkdir -p $(FOURSTATE_BAD)/rtl
	cp $(addprefix $(FOURSTATE_ROOT)/,$(FOURSTATE_RTL)) $(FOURSTATE_BAD)/rtl/
	sed -i '/^ *in_packet *<= *1.b0;/d' $(FOURSTATE_BAD)/rtl/minv_feeder.sv
	! cmp -s $(FOURSTATE_ROOT)/$(filter %/minv_feeder.sv,$(FOURSTATE_RTL)) $(FOURSTATE_BAD)/rtl/minv_feeder.sv
	touch $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call fourstate_simulate,folder) runs files.f in the folder. Only a
# simulator include sets it, since the run must be four-state.
ifndef fourstate_simulate
fourstate_simulate = echo "no four-state simulator: include its make file" >&2; false
endif

# $(call fourstate_run,folder,design files,power-up order) runs one order
fourstate_run = mkdir -p $(1) && \
	printf '%s\n' $(2) $(FOURSTATE_SRAM) $(FOURSTATE_TESTS)/minv_fourstate_tb.sv -v $(FOURSTATE_CELLS) > $(1)/files.f && \
	start=$$(date +%s); ( cd $(FOURSTATE_ROOT) && $(call fourstate_simulate,$(1),$(3)) ) > $(1)/run.log 2>&1; status=$$?; \
	grep -E 'unknown|checks|FOURSTATE| is ' $(1)/run.log; echo "$(3): $$(( $$(date +%s) - start )) s"

# $(call fourstate_orders,folder,design files) runs every order, each in a
# folder of its own, and fails unless each one passed
fourstate_orders = failed=0; \
	$(foreach order,$(FOURSTATE_ORDERS),$(call fourstate_run,$(1)/$(order),$(2),$(order)); \
	  test $$status -eq 0 && grep -q '^FOURSTATE PASSED' $(1)/$(order)/run.log || { echo "$(order): failed" >&2; failed=1; };) \
	test $$failed -eq 0

.PHONY: fourstate fourstate-bad

fourstate:
	$(call fourstate_orders,$(FOURSTATE_BUILD)/good,$(addprefix $(FOURSTATE_ROOT)/,$(FOURSTATE_RTL)))

# The bad copy must reach the end and fail on gram_tready
fourstate-bad: $(FOURSTATE_BAD)/rtl.done
	$(call fourstate_run,$(FOURSTATE_BUILD)/bad,$(addprefix $(FOURSTATE_BAD)/rtl/,$(notdir $(FOURSTATE_RTL))),together); \
	test $$status -ne 0 && grep -q '^FOURSTATE FAILED' $(FOURSTATE_BUILD)/bad/run.log && \
	grep -Eq '^gram_tready +unknown at +[1-9]' $(FOURSTATE_BUILD)/bad/run.log && echo "bad copy failed as it must"
