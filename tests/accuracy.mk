# ============================================================================
# accuracy.mk : accuracy of the reciprocal square root and the inverse
# ============================================================================

BUILD   ?= build
PYTHON  ?= python3
THREADS ?= 4

ACCURACY       := $(BUILD)/accuracy
ACCURACY_MODEL := model/accuracy.py model/minv_model.py
ACCURACY_BENCH := tests/unit/minv_tile_rsqrt_sweep_tb.sv
RSQRT_EXPECTED := $(ACCURACY)/rsqrt_expected.hex

# The bad seed entry: entry 3 (q even, F from 1.0234) raised from 2,021 to
# 2,022, which moves the largest error of the unit from 56 to 85 ulps.
RSQRT_BAD_SEED := 3=2022
RSQRT_BAD_EDIT := s/12'd2021,/12'd2022,/

# The rule for the terms with its threshold at zero admits every tone whose
# Gram matrix passes the eigenvalue bound, the cancelling and flagged ones
# among them, and random packets with terms far below the diagonal.
RULE_BAD_THRESHOLD := 0

.PHONY: accuracy rsqrt-sweep accuracy-bad

# ----------------------------------------------------------------------------
# Figures from the model
# ----------------------------------------------------------------------------

# The model's run over every pivot also writes the unit's expected results,
# and fails when its error exceeds the figures of the specification.
$(RSQRT_EXPECTED): $(ACCURACY_MODEL)
	@mkdir -p $(@D)
	$(PYTHON) model/accuracy.py rsqrt --out $(ACCURACY) --threads $(THREADS) --vectors $@

accuracy: $(RSQRT_EXPECTED)
	$(PYTHON) model/accuracy.py inverse --out $(ACCURACY) --threads $(THREADS)
	@cat $(ACCURACY)/rsqrt.txt $(ACCURACY)/inverse.txt

# ----------------------------------------------------------------------------
# Unit against the model over every pivot
# ----------------------------------------------------------------------------

# $(call rsqrt_sweep,folder,unit): the sweep bench on one copy of the unit,
# its output in folder/sweep.log
rsqrt_sweep = mkdir -p $(1) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --Mdir $(1)/verilator --top-module minv_tile_rsqrt_sweep_tb \
	  rtl/minv_pkg.sv $(2) $(ACCURACY_BENCH) > $(1)/build.log 2>&1 && \
	$(1)/verilator/Vminv_tile_rsqrt_sweep_tb +verilator+seed+1 +expected=$(RSQRT_EXPECTED) > $(1)/sweep.log 2>&1

# Every release holds the same unit, since no ECO or derivative patch
# touches it.
rsqrt-sweep: $(RSQRT_EXPECTED)
	$(call rsqrt_sweep,$(ACCURACY)/sweep,rtl/minv_tile_rsqrt.sv) || { tail -20 $(ACCURACY)/sweep/sweep.log; exit 1; }
	grep '^rsqrt sweep: ' $(ACCURACY)/sweep/sweep.log
	grep -q '^RSQRT SWEEP PASS' $(ACCURACY)/sweep/sweep.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# $(call accuracy_expect_fail,command,output,message,log): passes only where
# the command fails and its output or log holds the message
accuracy_expect_fail = if ( $(1) ) > $(2) 2>&1; then \
	echo "$@: a bad input passed, see $(2)" >&2; exit 1; \
	elif ! grep -q -- '$(3)' $(2) $(4); then \
	echo "$@: the bad input failed for another reason, see $(2)" >&2; exit 1; \
	else echo "$@: the bad input failed with: $(3)"; fi

$(ACCURACY)/bad/minv_tile_rsqrt.sv: rtl/minv_tile_rsqrt.sv
	@mkdir -p $(@D)
	sed "$(RSQRT_BAD_EDIT)" $< > $@
	grep -q "12'd2022, 12'd2013," $@

# The seed entry changed in the model fails the figures and the recorded
# cases, and changed in a copy of the unit fails the sweep. The threshold at
# zero fails the rule for the terms.
accuracy-bad: $(RSQRT_EXPECTED) $(ACCURACY)/bad/minv_tile_rsqrt.sv
	@$(call accuracy_expect_fail,$(PYTHON) model/accuracy.py rsqrt --out $(ACCURACY)/bad --threads $(THREADS) \
	  --seed-change $(RSQRT_BAD_SEED),$(ACCURACY)/bad/rsqrt.log,FAIL rsqrt: largest error)
	@$(call accuracy_expect_fail,$(PYTHON) model/accuracy.py inverse --out $(ACCURACY)/bad --threads $(THREADS) \
	  --seed-change $(RSQRT_BAD_SEED),$(ACCURACY)/bad/inverse.log,cases differ from tests/cases/inverse.hex)
	@$(call accuracy_expect_fail,$(PYTHON) model/accuracy.py inverse --out $(ACCURACY)/bad --threads $(THREADS) \
	  --rule-threshold $(RULE_BAD_THRESHOLD),$(ACCURACY)/bad/rule.log,FAIL rule:)
	@$(call accuracy_expect_fail,$(call rsqrt_sweep,$(ACCURACY)/bad,$(ACCURACY)/bad/minv_tile_rsqrt.sv),$(ACCURACY)/bad/sweep.out,RSQRT SWEEP FAIL,$(ACCURACY)/bad/sweep.log)
	@grep -h '^rsqrt sweep: ' $(ACCURACY)/bad/sweep.log
