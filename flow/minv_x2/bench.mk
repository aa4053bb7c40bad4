# ============================================================================
# bench.mk : function and throughput runs of the two-lane derivative
# ============================================================================

X2_BAD         := $(X2)/bench_bad
X2_KIT_CELLS   := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
X2_SRAM_MODEL  := $(X2_SRC)/tb/models/fakeram_256x64.sv
X2_PERIOD_NS   := 1.017

.PHONY: ci-x2-bench x2-unit x2-smoke x2-assert-bad x2-lanes-bad x2-enable-bad x2-coverage-mutants x2-crossing-bad

# ----------------------------------------------------------------------------
# Sign-off's lock, design and bench at both levels
# ----------------------------------------------------------------------------

ci-x2-bench: $(X2)/src.done
	signoff run signoff/minv_x2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/x2_bench
	signoff run signoff/minv_x2_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/x2_tile_bench

# Coverage and mutants, for a run by hand: the top's draw takes about a
# quarter of an hour on four jobs.
x2-coverage-mutants: $(X2)/src.done
	signoff run signoff/minv_x2.toml -j $(SIGNOFF_JOBS) --only coverage,mutants --out $(SIGNOFF_OUT)/x2_mutants
	signoff run signoff/minv_x2_tile.toml -j $(SIGNOFF_JOBS) --only coverage,mutants --out $(SIGNOFF_OUT)/x2_tile_mutants

# ----------------------------------------------------------------------------
# Unit tests at two lanes
# ----------------------------------------------------------------------------

# The tile's tests and the top's input and output tests run on the
# derivative's copy of the RTL. The chain's target is named chain2 in
# tests/unit, whatever the package's lane count.
X2_UNIT := $(abspath $(X2))/unit

x2-unit: $(X2)/src.done
	$(MAKE) -C tests/unit lane rsqrt chain2 UNIT_RTL=$(abspath $(X2_SRC)/rtl) BUILD=$(X2_UNIT)
	grep -q '^chain: lanes 2,' $(X2_UNIT)/chain2.log
	grep -q '^chain: lanes 2,' $(X2_UNIT)/chain2_gaps.log
	$(MAKE) -f tests/unit/top.mk unit UNIT_RTL=$(abspath $(X2_SRC)/rtl) TOP_BUILD=$(X2_UNIT)/top

# The smoke bench never sets ENABLE, which resets to 0 since ECO 1, so it
# fails on every copy with ECO 1, at one lane as at two.
x2-smoke: $(X2)/src.done
	$(MAKE) -f tests/unit/top.mk smoke UNIT_RTL=$(abspath $(X2_SRC)/rtl) TOP_BUILD=$(X2_UNIT)/top

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# $(call x2_bench,folder): the derivative's bench with the RTL files found in
# folder/rtl in place of the derivative's own
x2_bad_rtl = $(foreach file,$(filter %/minv_pkg.sv,$(X2_RTL)) $(filter-out %/minv_pkg.sv,$(X2_RTL)),$(if $(wildcard $(1)/rtl/$(notdir $(file))),$(1)/rtl/$(notdir $(file)),$(file)))
x2_bench = verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--top-module minv_tb -Mdir $(1)/verilator -o minv_tb \
	$(call x2_bad_rtl,$(1)) $(X2_SRAM_MODEL) $(X2_SRC)/tb/minv_tb.sv -v $(X2_KIT_CELLS) \
	> $(1)/verilator.log 2>&1 || (grep '%Error' $(1)/verilator.log; false)

# Each copy shortens one of the tile's depths by one at two lanes, which the
# chain fills to the last entry (x2-unit prints the peaks).
X2_BAD_DEPTHS := store queue results
X2_BAD_EDIT_store   := s/(STORE_DEPTH  = \(LANES == 2\) \? )4/\13/
X2_BAD_EDIT_queue   := s/(QUEUE_DEPTH  = \(LANES == 2\) \? )9/\18/
X2_BAD_EDIT_results := s/(RESULT_DEPTH = \(LANES == 2\) \? )5/\14/
X2_BAD_MESSAGE_store   := u_east: column store full
X2_BAD_MESSAGE_queue   := u_east: entry queue overflow
X2_BAD_MESSAGE_results := u_west: result queue overflow

$(X2_BAD)/%/rtl/minv_tile.sv: $(X2)/src.done
	mkdir -p $(@D)
	sed -E '$(X2_BAD_EDIT_$*)' $(X2_SRC)/rtl/minv_tile.sv > $@
	! cmp -s $@ $(X2_SRC)/rtl/minv_tile.sv

# The lane count back at one, as in release 1.1: the chain keeps half the
# rate, and ID reads one lane.
$(X2_BAD)/lanes/rtl/minv_pkg.sv: $(X2)/src.done
	mkdir -p $(@D)
	sed -E 's/(localparam int LANES +=) *2;/\1 1;/' $(X2_SRC)/rtl/minv_pkg.sv > $@
	grep -Eq 'localparam int LANES += 1;' $@

$(X2_BAD)/%/verilator/minv_tb: $(X2_BAD)/%/rtl/minv_tile.sv
	$(call x2_bench,$(X2_BAD)/$*)

$(X2_BAD)/lanes/verilator/minv_tb: $(X2_BAD)/lanes/rtl/minv_pkg.sv
	$(call x2_bench,$(X2_BAD)/lanes)

# The tile's assertions stop the run at the first overflow. The east
# sequencer's check of a full store acts before the store's own.
.PRECIOUS: $(X2_BAD)/%/rtl/minv_tile.sv $(X2_BAD)/%/verilator/minv_tb

x2-assert-bad: $(addprefix x2-assert-bad-,$(X2_BAD_DEPTHS))

x2-assert-bad-%: $(X2_BAD)/%/verilator/minv_tb
	$(call expect_fail,$< +test=workload +period_ns=$(X2_PERIOD_NS),$(X2_BAD)/$*/workload.log,$(X2_BAD_MESSAGE_$*))

# The bench ends a failed run with BENCH FAIL and a clean exit, so the run
# counts as passed only where it prints BENCH PASS.
X2_LANES_LOG := $(X2_BAD)/lanes/fixed_rate.log

x2-lanes-bad: $(X2_BAD)/lanes/verilator/minv_tb
	$(call expect_fail,$< +test=fixed_rate +period_ns=$(X2_PERIOD_NS) | awk '{ print } /^BENCH PASS$$/ { pass = 1 } END { exit !pass }',$(X2_LANES_LOG),left 128 cycles after the one before at the fixed rate)
	@grep -q 'ID read 4d490001, expected 4d490002 at two lanes' $(X2_LANES_LOG) || \
	  { echo "$@: the bad input failed without the ID message, see $(X2_LANES_LOG)" >&2; exit 1; }
	@echo "$@: the bad input failed with: ID read 4d490001, expected 4d490002 at two lanes"

# ----------------------------------------------------------------------------
# ENABLE checks of ECO 1 at two lanes
# ----------------------------------------------------------------------------

# The derivative's register block with ECO 1 taken back out. Exactly the runs
# that fail on release 1.0 at one lane must fail here, with the same
# messages (ECO1_BAD_MESSAGES_*), and every other run must pass.
X2_TESTS := $(shell $(PYTHON) -c 'import json; print(" ".join(e.split()[0][6:] for e in json.load(open("designs/minv_x2.json"))["bench"]["plusargs"]))')

$(X2_BAD)/enable/rtl/minv_regs.sv: $(X2)/src.done eco/eco1/rtl.patch
	mkdir -p $(@D)
	cp $(X2_SRC)/rtl/minv_regs.sv $@
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(X2_BAD)/enable -i $(abspath eco/eco1/rtl.patch)

$(X2_BAD)/enable/verilator/minv_tb: $(X2_BAD)/enable/rtl/minv_regs.sv
	$(call x2_bench,$(X2_BAD)/enable)

x2-enable-bad: $(addprefix x2-enable-bad-,$(X2_TESTS))
	@echo "$@: the bench fails without ECO 1 at two lanes only where ENABLE after a reset is checked"

x2-enable-bad-%: $(X2_BAD)/enable/verilator/minv_tb
	@log=$(X2_BAD)/enable/$*.log; \
	plusargs=$$($(PYTHON) -c 'import json, sys; print(next(e for e in json.load(open("designs/minv_x2.json"))["bench"]["plusargs"] if e.split()[0] == "+test=" + sys.argv[1]))' $*); \
	$< $$plusargs +period_ns=$(X2_PERIOD_NS) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	messages='$(ECO1_BAD_MESSAGES_$*)'; \
	if [ -z "$$messages" ]; then \
	  if [ "$$last" != "BENCH PASS" ] || grep -q '^ERROR\|%Error' $$log; then \
	    echo "$*: failed without ECO 1 as well, see $$log" >&2; exit 1; \
	  fi; \
	  echo "$*: passed"; \
	elif [ "$$last" = "BENCH PASS" ]; then \
	  echo "$*: the bad input passed, see $$log" >&2; exit 1; \
	else \
	  IFS=';'; for message in $$messages; do \
	    if ! grep -q -F -- "$$message" $$log; then \
	      echo "$*: the bad input failed without \"$$message\", see $$log" >&2; exit 1; \
	    fi; \
	    grep -F -m 1 -- "$$message" $$log | sed "s/^/$*: failed with: /"; \
	  done; \
	fi

# ----------------------------------------------------------------------------
# Image after a core reset, ECO 2 at two lanes
# ----------------------------------------------------------------------------

# The derivative's copy with the RTL patches of ECO 4, ECO 3 and ECO 2
# taken back out. Exactly the runs that fail without ECO 2 at one lane must
# fail here, with the same messages (ECO2_BAD_MESSAGES_*), and every other
# run must pass.
$(X2_BAD)/crossing/rtl.done: $(X2)/src.done eco/eco2/rtl.patch eco/eco3/rtl.patch eco/eco4/rtl.patch
	rm -rf $(X2_BAD)/crossing/rtl
	mkdir -p $(X2_BAD)/crossing/rtl
	cp $(X2_SRC)/rtl/minv_reset.sv $(X2_SRC)/rtl/minv_image_crossing.sv $(X2_SRC)/rtl/minv_status_crossing.sv \
	  $(X2_BAD)/crossing/rtl/
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(X2_BAD)/crossing -i $(abspath eco/eco4/rtl.patch)
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(X2_BAD)/crossing -i $(abspath eco/eco3/rtl.patch)
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(X2_BAD)/crossing -i $(abspath eco/eco2/rtl.patch)
	touch $@

$(X2_BAD)/crossing/verilator/minv_tb: $(X2_BAD)/crossing/rtl.done
	$(call x2_bench,$(X2_BAD)/crossing)

.PHONY: x2-crossing-bad
x2-crossing-bad: $(addprefix x2-crossing-bad-,$(filter-out image_resets,$(X2_TESTS)) image_enable_resets image_term_resets)
	@echo "$@: the bench fails without ECO 2 at two lanes only where the image after a core reset is checked"

x2-crossing-bad-%: $(X2_BAD)/crossing/verilator/minv_tb
	@log=$(X2_BAD)/crossing/$*.log; \
	plusargs=$(call eco2_plusargs,designs/minv_x2.json,$*); \
	$< $$plusargs +period_ns=$(X2_PERIOD_NS) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	messages='$(ECO2_BAD_MESSAGES_$*)'; \
	if [ -z "$$messages" ]; then \
	  if [ "$$last" != "BENCH PASS" ] || grep -q '^ERROR\|%Error' $$log; then \
	    echo "$*: failed without ECO 2 as well, see $$log" >&2; exit 1; \
	  fi; \
	  echo "$*: passed"; \
	elif [ "$$last" = "BENCH PASS" ]; then \
	  echo "$*: the bad input passed, see $$log" >&2; exit 1; \
	else \
	  IFS=';'; for message in $$messages; do \
	    if ! grep -q -F -- "$$message" $$log; then \
	      echo "$*: the bad input failed without \"$$message\", see $$log" >&2; exit 1; \
	    fi; \
	    grep -F -m 1 -- "$$message" $$log | sed "s/^/$*: failed with: /"; \
	  done; \
	fi
