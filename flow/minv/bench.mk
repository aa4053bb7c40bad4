# ============================================================================
# bench.mk : ECO 2 testbench run on release 1.1 RTL
# ============================================================================

# The released bench, built with the top's copy in which the RTL patches of
# ECO 4, ECO 3 and ECO 2 are taken back out (release 1.1's RTL)
ECO2_BAD       := $(BUILD)/minv_eco2/bench_bad
ECO2_BAD_BENCH := $(ECO2_BAD)/verilator/minv_tb
ECO2_TESTS     := $(filter-out image_resets,$(shell $(PYTHON) -c 'import json; print(" ".join(e.split()[0][6:] for e in json.load(open("designs/minv.json"))["bench"]["plusargs"]))')) \
                  image_enable_resets image_term_resets
ECO2_BAD_RTL    = $(foreach file,$(filter %/minv_pkg.sv,$(ONE_RTL)) $(filter-out %/minv_pkg.sv,$(ONE_RTL)),$(if $(wildcard $(ECO2_BAD)/rtl/$(notdir $(file))),$(ECO2_BAD)/rtl/$(notdir $(file)),$(file)))

# Runs that must fail without ECO 2, with the messages that each must print
# (separated by semicolons). Every other run must pass there, so that no
# other fault of the bench stands in. The listed run image_resets holds both
# cases of the fault, and each runs here alone, since the bench prints only
# its first errors.
ECO2_BAD_MESSAGES_image_enable_resets := packet accepted after a core reset with ENABLE last written 0
ECO2_BAD_MESSAGES_image_term_resets   := packet after a core reset processed with a term older than the one last written
# $(call eco2_plusargs,design,run): the run's plusargs in the design's list,
# or the combined run's seed for a case of it
eco2_plusargs = $$($(PYTHON) -c 'import json, sys; runs = json.load(open("$(1)"))["bench"]["plusargs"]; print(next((e for e in runs if e.split()[0] == "+test=" + sys.argv[1]), "+test=" + sys.argv[1] + " +seed=10"))' $(2))

# ----------------------------------------------------------------------------
# Bench on the copy without ECO 2
# ----------------------------------------------------------------------------

$(ECO2_BAD)/rtl.done: $(ONE)/src.done eco/eco2/rtl.patch eco/eco3/rtl.patch eco/eco4/rtl.patch
	rm -rf $(ECO2_BAD)/rtl
	mkdir -p $(ECO2_BAD)/rtl
	cp $(ONE_SRC)/rtl/minv_reset.sv $(ONE_SRC)/rtl/minv_image_crossing.sv $(ONE_SRC)/rtl/minv_status_crossing.sv \
	  $(ECO2_BAD)/rtl/
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO2_BAD) -i $(abspath eco/eco4/rtl.patch)
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO2_BAD) -i $(abspath eco/eco3/rtl.patch)
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO2_BAD) -i $(abspath eco/eco2/rtl.patch)
	touch $@

$(ECO2_BAD_BENCH): $(ECO2_BAD)/rtl.done
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module minv_tb -Mdir $(ECO2_BAD)/verilator -o minv_tb \
	  $(ECO2_BAD_RTL) $(ONE_SRC)/tb/models/fakeram_256x64.sv $(ONE_SRC)/tb/minv_tb.sv -v $(ECO1_KIT_CELLS) \
	  > $(ECO2_BAD)/verilator.log 2>&1 || (grep '%Error' $(ECO2_BAD)/verilator.log; false)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: eco2-bench-bad
eco2-bench-bad: $(addprefix eco2-bench-bad-,$(ECO2_TESTS))
	@echo "eco2-bench-bad: the bench fails without ECO 2 only where the image after a core reset is checked"

eco2-bench-bad-%: $(ECO2_BAD_BENCH)
	@log=$(ECO2_BAD)/$*.log; \
	plusargs=$(call eco2_plusargs,designs/minv.json,$*); \
	$(ECO2_BAD_BENCH) $$plusargs +period_ns=1.017 > $$log 2>&1; \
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
