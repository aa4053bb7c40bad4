# =============================================================================
# Makefile : tile unit tests in the simulator
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT      := $(abspath ../..)
UNIT_RTL  ?= $(ROOT)/rtl
BUILD     ?= $(ROOT)/build/tile/unit
SEED      ?= 1
TONES     ?= 100
FLOW_HOME ?= /opt/orfs/flow

# Kit model of the clock gate cell, read where it is installed
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL       := $(UNIT_RTL)/minv_clock_gate.sv $(wildcard $(UNIT_RTL)/minv_tile*.sv)
VECTORS   := $(BUILD)/vectors
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: all lane rsqrt chain store-gates-bad clean

all: lane rsqrt chain

# -----------------------------------------------------------------------------
# Vectors from the reference model
# -----------------------------------------------------------------------------

$(VECTORS)/counts.txt: minv_tile_vectors.py $(ROOT)/model/minv_model.py
	python3 minv_tile_vectors.py --out $(VECTORS) --seed $(SEED) --tones $(TONES)

# -----------------------------------------------------------------------------
# Lane and reciprocal square root
# -----------------------------------------------------------------------------

lane: $(VECTORS)/counts.txt
	$(VERILATOR) --Mdir $(BUILD)/lane --top-module minv_tile_lane_tb \
	  $(UNIT_RTL)/minv_pkg.sv $(UNIT_RTL)/minv_tile_lane.sv minv_tile_lane_tb.sv > $(BUILD)/lane.build.log
	$(BUILD)/lane/Vminv_tile_lane_tb +verilator+seed+$(SEED) +vectors=$(VECTORS) \
	  +count=$$(cut -d' ' -f1 $(VECTORS)/counts.txt) | tee $(BUILD)/lane.log | grep -v '^-'

rsqrt: $(VECTORS)/counts.txt
	$(VERILATOR) --Mdir $(BUILD)/rsqrt --top-module minv_tile_rsqrt_tb \
	  $(UNIT_RTL)/minv_pkg.sv $(UNIT_RTL)/minv_tile_rsqrt.sv minv_tile_rsqrt_tb.sv > $(BUILD)/rsqrt.build.log
	$(BUILD)/rsqrt/Vminv_tile_rsqrt_tb +verilator+seed+$(SEED) +vectors=$(VECTORS) \
	  +count=$$(cut -d' ' -f2 $(VECTORS)/counts.txt) | tee $(BUILD)/rsqrt.log | grep -v '^-'

# -----------------------------------------------------------------------------
# Chain of eight tiles, at two lanes and at one
# -----------------------------------------------------------------------------

# The one-lane build takes a copy of the package with LANES = 1.
$(BUILD)/lanes1/minv_pkg.sv: $(UNIT_RTL)/minv_pkg.sv
	mkdir -p $(dir $@)
	sed 's/localparam int LANES *= 2;/localparam int LANES        = 1;/' $< > $@
	grep -q 'LANES        = 1;' $@

chain: chain2 chain1

chain2: $(VECTORS)/counts.txt
	$(VERILATOR) --Mdir $(BUILD)/chain2 --top-module minv_tile_chain_tb \
	  $(UNIT_RTL)/minv_pkg.sv $(RTL) minv_tile_chain_tb.sv -v $(KIT_CELLS) > $(BUILD)/chain2.build.log
	$(BUILD)/chain2/Vminv_tile_chain_tb +verilator+seed+$(SEED) +vectors=$(VECTORS) +tones=$(TONES) +gaps=0 \
	  | tee $(BUILD)/chain2.log | grep -v '^-'
	$(BUILD)/chain2/Vminv_tile_chain_tb +verilator+seed+$(SEED) +vectors=$(VECTORS) +tones=$(TONES) +gaps=1 \
	  | tee $(BUILD)/chain2_gaps.log | grep -v '^-'

chain1: $(VECTORS)/counts.txt $(BUILD)/lanes1/minv_pkg.sv
	$(VERILATOR) --Mdir $(BUILD)/chain1 --top-module minv_tile_chain_tb \
	  $(BUILD)/lanes1/minv_pkg.sv $(RTL) minv_tile_chain_tb.sv -v $(KIT_CELLS) > $(BUILD)/chain1.build.log
	$(BUILD)/chain1/Vminv_tile_chain_tb +verilator+seed+$(SEED) +vectors=$(VECTORS) +tones=$(TONES) +gaps=0 \
	  | tee $(BUILD)/chain1.log | grep -v '^-'
	$(BUILD)/chain1/Vminv_tile_chain_tb +verilator+seed+$(SEED) +vectors=$(VECTORS) +tones=$(TONES) +gaps=1 \
	  | tee $(BUILD)/chain1_gaps.log | grep -v '^-'

# Bad input for the store's clock gate check: entry 2 held open in every tile
$(BUILD)/bad/minv_tile_store.sv: $(UNIT_RTL)/minv_tile_store.sv
	mkdir -p $(dir $@)
	sed 's/\.enable      (load),/.enable      (load | (e == 2)),/' $< > $@
	grep -q 'e == 2)),' $@

store-gates-bad: $(VECTORS)/counts.txt $(BUILD)/lanes1/minv_pkg.sv $(BUILD)/bad/minv_tile_store.sv
	$(VERILATOR) --Mdir $(BUILD)/bad/chain1 --top-module minv_tile_chain_tb \
	  $(BUILD)/lanes1/minv_pkg.sv $(filter-out %/minv_tile_store.sv,$(RTL)) $(BUILD)/bad/minv_tile_store.sv \
	  minv_tile_chain_tb.sv -v $(KIT_CELLS) > $(BUILD)/bad/chain1.build.log
	! $(BUILD)/bad/chain1/Vminv_tile_chain_tb +verilator+seed+$(SEED) +vectors=$(VECTORS) +tones=$(TONES) +gaps=0 \
	  > $(BUILD)/bad/chain1.log 2>&1
	grep -q "store entry 2 gate passed" $(BUILD)/bad/chain1.log
	@echo "the store's clock gate check failed on its bad input"

clean:
	rm -rf $(BUILD)
