# =============================================================================
# top.mk : unit tests and smoke run of the top (make -f tests/unit/top.mk)
# =============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_RTL  ?= $(ROOT)/rtl
TOP_BUILD ?= $(ROOT)/build/unit/top
FLOW_HOME ?= /opt/orfs/flow
VERILATOR ?= verilator
FLAGS     := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY

# Kit model of the clock gate cell, read where it is installed
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

COMMON := $(UNIT_RTL)/minv_pkg.sv \
          $(UNIT_RTL)/minv_clock_gate.sv \
          $(UNIT_RTL)/minv_sram_256x64.sv \
          $(ROOT)/tb/models/fakeram_256x64.sv

INPUT  := $(UNIT_RTL)/minv_feeder.sv $(UNIT_RTL)/minv_launcher.sv $(ROOT)/tests/unit/minv_input_tb.sv
OUTPUT := $(UNIT_RTL)/minv_collector.sv $(UNIT_RTL)/minv_streamer.sv $(ROOT)/tests/unit/minv_output_tb.sv
SMOKE  := $(UNIT_RTL)/minv_sync.sv $(UNIT_RTL)/minv_reset.sv $(UNIT_RTL)/minv_regs.sv \
          $(UNIT_RTL)/minv_image_crossing.sv $(UNIT_RTL)/minv_status_crossing.sv \
          $(UNIT_RTL)/minv_feeder.sv $(UNIT_RTL)/minv_launcher.sv $(UNIT_RTL)/minv_collector.sv \
          $(UNIT_RTL)/minv_streamer.sv $(wildcard $(UNIT_RTL)/minv_tile*.sv) $(UNIT_RTL)/minv.sv \
          $(ROOT)/tests/unit/minv_smoke_tb.sv

.PHONY: unit input output smoke gates-bad clean

unit: input output

$(TOP_BUILD)/input_cases.hex: $(ROOT)/tests/unit/gen_unit_cases.py $(ROOT)/model/minv_model.py
	mkdir -p $(TOP_BUILD)
	python3 $(ROOT)/tests/unit/gen_unit_cases.py $(TOP_BUILD) 200

$(TOP_BUILD)/output_cases.hex $(TOP_BUILD)/smoke_cases.hex: $(TOP_BUILD)/input_cases.hex

# Each run must end with its PASS line
input: $(TOP_BUILD)/input_cases.hex
	$(VERILATOR) $(FLAGS) --top-module minv_input_tb -Mdir $(TOP_BUILD)/input $(COMMON) $(INPUT) -v $(KIT_CELLS) > $(TOP_BUILD)/input_build.log
	$(TOP_BUILD)/input/Vminv_input_tb +cases=$(TOP_BUILD) | tee $(TOP_BUILD)/input.log
	grep -q "^UNIT PASS" $(TOP_BUILD)/input.log

output: $(TOP_BUILD)/output_cases.hex
	$(VERILATOR) $(FLAGS) --top-module minv_output_tb -Mdir $(TOP_BUILD)/output $(COMMON) $(OUTPUT) -v $(KIT_CELLS) > $(TOP_BUILD)/output_build.log
	$(TOP_BUILD)/output/Vminv_output_tb +cases=$(TOP_BUILD) | tee $(TOP_BUILD)/output.log
	grep -q "^UNIT PASS" $(TOP_BUILD)/output.log

smoke: $(TOP_BUILD)/smoke_cases.hex
	$(VERILATOR) $(FLAGS) --top-module minv_smoke_tb -Mdir $(TOP_BUILD)/smoke $(COMMON) $(SMOKE) -v $(KIT_CELLS) > $(TOP_BUILD)/smoke_build.log
	$(TOP_BUILD)/smoke/Vminv_smoke_tb +cases=$(TOP_BUILD) | tee $(TOP_BUILD)/smoke.log
	grep -q "^SMOKE PASS" $(TOP_BUILD)/smoke.log

# Bad inputs for the clock gate checks: one staging chunk of the feeder and
# one low gate of the collector held open, each of which must fail its bench
BAD := $(TOP_BUILD)/bad

$(BAD)/minv_feeder.sv: $(UNIT_RTL)/minv_feeder.sv
	mkdir -p $(BAD)
	sed 's/\.enable      (shift_enable),/.enable      (shift_enable | (b == 1 \&\& c == 2)),/' $< > $@
	grep -q 'c == 2)),' $@

$(BAD)/minv_collector.sv: $(UNIT_RTL)/minv_collector.sv
	mkdir -p $(BAD)
	sed 's/\.enable      (low_enable),/.enable      (low_enable | (p == 1 \&\& n == 13)),/' $< > $@
	grep -q 'n == 13)),' $@

gates-bad: $(TOP_BUILD)/input_cases.hex $(BAD)/minv_feeder.sv $(BAD)/minv_collector.sv
	$(VERILATOR) $(FLAGS) --top-module minv_input_tb -Mdir $(BAD)/input $(COMMON) \
	  $(BAD)/minv_feeder.sv $(filter-out %/minv_feeder.sv,$(INPUT)) -v $(KIT_CELLS) > $(BAD)/input_build.log
	$(BAD)/input/Vminv_input_tb +cases=$(TOP_BUILD) > $(BAD)/input.log || true
	grep -q "^UNIT FAIL" $(BAD)/input.log && grep -q "staging chunk 2 of buffer 1" $(BAD)/input.log
	$(VERILATOR) $(FLAGS) --top-module minv_output_tb -Mdir $(BAD)/output $(COMMON) \
	  $(BAD)/minv_collector.sv $(filter-out %/minv_collector.sv,$(OUTPUT)) -v $(KIT_CELLS) > $(BAD)/output_build.log
	$(BAD)/output/Vminv_output_tb +cases=$(TOP_BUILD) > $(BAD)/output.log || true
	grep -q "^UNIT FAIL" $(BAD)/output.log && grep -q "buffer 1: low gates" $(BAD)/output.log
	@echo "both clock gate checks failed on their bad inputs"

clean:
	rm -rf $(TOP_BUILD)
