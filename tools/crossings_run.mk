# ============================================================================
# crossings_run.mk : the crossing bench's four-state power-up run in Poppy
# ============================================================================

# make crossings-fourstate crossings-fourstate-bad

CROSSINGS_FOURSTATE_SEED ?= 1

# $(call crossings_fourstate_simulate,file list): Poppy is four-state unless told otherwise
crossings_fourstate_simulate = poppy sim -f $(1) --top minv_crossings_tb --timescale 1ps/1ps \
	--seed $(CROSSINGS_FOURSTATE_SEED) +test=random +episodes=30

include $(dir $(lastword $(MAKEFILE_LIST)))../tests/crossings/crossings.mk
