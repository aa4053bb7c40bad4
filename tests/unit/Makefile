# =============================================================================
# Makefile : unit tests of the top's arithmetic (run from the repository root)
# =============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD     := $(ROOT)/build/unit
VERILATOR ?= verilator
FLAGS     := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY

COMMON := $(ROOT)/rtl/minv_pkg.sv \
          $(ROOT)/rtl/minv_clock_gate.sv \
          $(ROOT)/rtl/minv_sram_256x64.sv \
          $(ROOT)/tb/models/fakeram_256x64.sv \
          $(ROOT)/tests/unit/models/ICGx1_ASAP7_75t_R.sv

INPUT  := $(ROOT)/rtl/minv_feeder.sv $(ROOT)/rtl/minv_launcher.sv $(ROOT)/tests/unit/minv_input_tb.sv
OUTPUT := $(ROOT)/rtl/minv_collector.sv $(ROOT)/rtl/minv_streamer.sv $(ROOT)/tests/unit/minv_output_tb.sv

.PHONY: unit input output clean

unit: input output

$(BUILD)/input_cases.hex: $(ROOT)/tests/unit/gen_unit_cases.py $(ROOT)/model/minv_model.py
	mkdir -p $(BUILD)
	python3 $(ROOT)/tests/unit/gen_unit_cases.py $(BUILD) 200

$(BUILD)/output_cases.hex: $(BUILD)/input_cases.hex

# Each run must end with UNIT PASS
input: $(BUILD)/input_cases.hex
	$(VERILATOR) $(FLAGS) --top-module minv_input_tb -Mdir $(BUILD)/input $(COMMON) $(INPUT) > $(BUILD)/input_build.log
	cd $(ROOT) && $(BUILD)/input/Vminv_input_tb | tee $(BUILD)/input.log
	grep -q "^UNIT PASS" $(BUILD)/input.log

output: $(BUILD)/output_cases.hex
	$(VERILATOR) $(FLAGS) --top-module minv_output_tb -Mdir $(BUILD)/output $(COMMON) $(OUTPUT) > $(BUILD)/output_build.log
	cd $(ROOT) && $(BUILD)/output/Vminv_output_tb | tee $(BUILD)/output.log
	grep -q "^UNIT PASS" $(BUILD)/output.log

clean:
	rm -rf $(BUILD)
