# ============================================================================
# bench.mk : top testbench built once and run in the simulator
# ============================================================================

# make -f tb/bench.mk bench

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_DIR := $(ROOT)/build/bench
FLOW_HOME ?= /opt/orfs/flow

# Kit model of the clock gate cell, read where it is installed
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Design files, then the SRAM model, then the bench, as the design description lists them
BENCH_FILES := $(shell cd $(ROOT) && python3 -c 'import json; d = json.load(open("designs/minv.json")); print(" ".join(d["files"] + ["tb/models/fakeram_256x64.sv"] + d["bench"]["files"]))')

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/verilator/minv_tb

$(BENCH_DIR)/verilator/minv_tb: $(addprefix $(ROOT)/,$(BENCH_FILES))
	mkdir -p $(BENCH_DIR)
	cd $(ROOT) && $(VERILATOR) --top-module minv_tb -Mdir $(BENCH_DIR)/verilator -o minv_tb \
	  $(BENCH_FILES) -v $(KIT_CELLS) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (grep '%Error' $(BENCH_DIR)/verilator.log; false)

bench: bench-build
	cd $(ROOT) && BENCH_LOGS=$(BENCH_DIR)/logs tb/runs.sh $(BENCH_DIR)/verilator/minv_tb
