# ============================================================================
# fourstate_run.mk : four-state reset run in Poppy
# ============================================================================

# make -f tools/fourstate_run.mk fourstate fourstate-bad

FOURSTATE_SEED ?= 1

# $(call fourstate_simulate,folder,power-up order): Poppy is four-state
# unless told otherwise
fourstate_simulate = poppy sim -f $(1)/files.f --top minv_fourstate_tb --timescale 1ns/1ps \
	--seed $(FOURSTATE_SEED) +sideband=$(FOURSTATE_SIDEBAND) +power_up=$(2)

include $(dir $(lastword $(MAKEFILE_LIST)))../tests/fourstate/fourstate.mk
