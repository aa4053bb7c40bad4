# ============================================================================
# bench_poppy.mk : top testbench runs in Poppy
# ============================================================================

# make -f tools/bench_poppy.mk bench-poppy

include $(dir $(lastword $(MAKEFILE_LIST)))../tb/bench.mk

POPPY_SEED ?= 1

# Four-state runs, except those that ask for a random start state
POPPY_SIM    := poppy sim -f $(BENCH_DIR)/poppy.f --top minv_tb --timescale 1ns/1ps --seed $(POPPY_SEED)
POPPY_RANDOM := --two-state=random:$(POPPY_SEED) --two-state-module minv

.PHONY: bench-poppy

bench-poppy:
	mkdir -p $(BENCH_DIR)
	cd $(ROOT) && printf '%s\n' $(BENCH_FILES) -v $(KIT_CELLS) > $(BENCH_DIR)/poppy.f
	cd $(ROOT) && BENCH_LOGS=$(BENCH_DIR)/poppy_logs RANDOM_START="$(POPPY_RANDOM)" tb/runs.sh $(POPPY_SIM)
