# ============================================================================
# crossings.mk : reset and crossing bench with modelled synchronizers
# ============================================================================

# Included by the top Makefile, which sets BUILD, ONE, ONE_SRC, X2 and X2_SRC.
#
#   crossings            the listed runs at one lane and at two, in Verilator
#   crossings-bad        the same runs on the one-lane copy without ECO 3 (and
#                        ECO 4, which is applied after it): the
#                        runs listed with messages must fail with them, and
#                        every other run must pass
#   crossings-fourstate  and crossings-fourstate-bad, in a four-state
#                        simulator, which a simulator include provides

CROSSINGS_TESTS := $(abspath tests/crossings)
CROSSINGS_BUILD := $(abspath $(BUILD))/crossings
CROSSINGS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The units of minv.sv that the bench joins, in compile order, with the
# synchronizer model in place of minv_sync.sv
CROSSINGS_UNITS := minv_pkg.sv minv_clock_gate.sv minv_reset.sv minv_image_crossing.sv \
                   minv_status_crossing.sv minv_regs.sv minv_feeder.sv
CROSSINGS_BENCH := $(CROSSINGS_TESTS)/minv_sync_model.sv $(CROSSINGS_TESTS)/minv_crossings_tb.sv

# $(call crossings_files,rtl folder): the bench's file list
crossings_files = $(addprefix $(1)/,minv_pkg.sv) $(CROSSINGS_TESTS)/minv_sync_model.sv \
	$(addprefix $(1)/,$(filter-out minv_pkg.sv,$(CROSSINGS_UNITS))) $(CROSSINGS_TESTS)/minv_crossings_tb.sv \
	-v $(CROSSINGS_CELLS)

# Runs as TEST-SEED, 300 episodes each. The seed sets the synchronizers'
# path delays, the clocks' phase and every draw.
CROSSINGS_EPISODES := 300
CROSSINGS_RUNS     := random-1 random-2 random-3 pairs-1 pairs-3 writes-3 writes-7 writes-19 reopen-1 reopen-2

# Without ECO 3 (release 1.2's reset block), these runs must fail with these
# messages (separated by semicolons), and the others must pass
CROSSINGS_LOST := lost: transfer copied at
CROSSINGS_BAD_MESSAGES_random-3  := $(CROSSINGS_LOST)
CROSSINGS_BAD_MESSAGES_pairs-3   := $(CROSSINGS_LOST)
CROSSINGS_BAD_MESSAGES_writes-3  := $(CROSSINGS_LOST)
CROSSINGS_BAD_MESSAGES_writes-7  := $(CROSSINGS_LOST)
CROSSINGS_BAD_MESSAGES_writes-19 := $(CROSSINGS_LOST);quiet (episode 73, a pair of core resets and a write);image is version 205 with ENABLE = 1, the registers

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# $(call crossings_build,rtl folder,build folder)
crossings_build = mkdir -p $(2) && \
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module minv_crossings_tb \
	  -Mdir $(2)/verilator -o minv_crossings_tb $(call crossings_files,$(1)) > $(2)/verilator.log 2>&1 \
	  || (grep '%Error' $(2)/verilator.log; false)

$(CROSSINGS_BUILD)/one/verilator/minv_crossings_tb: $(ONE)/src.done $(CROSSINGS_BENCH) tests/crossings/crossings.mk
	$(call crossings_build,$(abspath $(ONE_SRC))/rtl,$(CROSSINGS_BUILD)/one)

$(CROSSINGS_BUILD)/two/verilator/minv_crossings_tb: $(X2)/src.done $(CROSSINGS_BENCH) tests/crossings/crossings.mk
	$(call crossings_build,$(abspath $(X2_SRC))/rtl,$(CROSSINGS_BUILD)/two)

# The one-lane copy with the RTL patches of ECO 4 and ECO 3 taken back out
$(CROSSINGS_BUILD)/bad/rtl.done: $(ONE)/src.done eco/eco3/rtl.patch eco/eco4/rtl.patch
	rm -rf $(CROSSINGS_BUILD)/bad/rtl
	mkdir -p $(CROSSINGS_BUILD)/bad/rtl
	cp $(addprefix $(ONE_SRC)/rtl/,$(CROSSINGS_UNITS)) $(CROSSINGS_BUILD)/bad/rtl/
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(CROSSINGS_BUILD)/bad -i $(abspath eco/eco4/rtl.patch)
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch -p1 -d $(CROSSINGS_BUILD)/bad -i $(abspath eco/eco3/rtl.patch)
	touch $@

$(CROSSINGS_BUILD)/bad/verilator/minv_crossings_tb: $(CROSSINGS_BUILD)/bad/rtl.done $(CROSSINGS_BENCH) tests/crossings/crossings.mk
	$(call crossings_build,$(CROSSINGS_BUILD)/bad/rtl,$(CROSSINGS_BUILD)/bad)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Shell function: run BUILD TEST-SEED runs one and sets status, log and last
CROSSINGS_RUN_SH := run() { log=$$1/$$2.log; \
	  $$1/verilator/minv_crossings_tb +verilator+seed+$${2\#\#*-} +test=$${2%-*} +episodes=$(CROSSINGS_EPISODES) \
	    > $$log 2>&1; status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1); }

.PHONY: crossings crossings-bad crossings-one crossings-two

crossings: crossings-one crossings-two

crossings-one crossings-two: crossings-%: $(CROSSINGS_BUILD)/%/verilator/minv_crossings_tb
	@$(CROSSINGS_RUN_SH); failed=0; for name in $(CROSSINGS_RUNS); do \
	  run $(CROSSINGS_BUILD)/$* $$name; \
	  if [ $$status -eq 0 ] && [ "$$last" = "CROSSINGS PASS" ] && ! grep -q '^ERROR\|%Error' $$log; then \
	    echo "$*: $$name: $$(grep '^test ' $$log)"; grep '^reopen' $$log | sed "s/^/$*: $$name: /"; \
	  else \
	    echo "$*: $$name: FAILED, see $$log" >&2; grep -m 3 '^ERROR\|%Error' $$log >&2; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# $(call crossings_bad_check,run): the run on the copy without ECO 3
crossings_bad_check = run $(CROSSINGS_BUILD)/bad $(1); messages="$(CROSSINGS_BAD_MESSAGES_$(1))"; \
	if [ -z "$$messages" ]; then \
	  if [ $$status -ne 0 ] || [ "$$last" != "CROSSINGS PASS" ] || grep -q '^ERROR\|%Error' $$log; then \
	    echo "$(1): failed without ECO 3 as well, see $$log" >&2; failed=1; \
	  else \
	    echo "$(1): passed"; \
	  fi; \
	elif [ "$$last" = "CROSSINGS PASS" ]; then \
	  echo "$(1): the bad input passed, see $$log" >&2; failed=1; \
	else \
	  IFS=';'; for message in $$messages; do \
	    if grep -q -F -- "$$message" $$log; then \
	      grep -F -m 1 -- "$$message" $$log | sed "s/^/$(1): failed with: /"; \
	    else \
	      echo "$(1): the bad input failed without \"$$message\", see $$log" >&2; failed=1; \
	    fi; \
	  done; unset IFS; \
	fi;

crossings-bad: $(CROSSINGS_BUILD)/bad/verilator/minv_crossings_tb
	@$(CROSSINGS_RUN_SH); failed=0; \
	$(foreach name,$(CROSSINGS_RUNS),$(call crossings_bad_check,$(name))) \
	test $$failed -eq 0 && echo "crossings-bad: without ECO 3 exactly the listed runs fail, with their messages"

# ----------------------------------------------------------------------------
# Four-state power-up
# ----------------------------------------------------------------------------

# One random run from an all-unknown start. Without the register reset's
# part in raising the core's request, the request and its echo stay unknown
# and the power-up quiet check fails; the bad copy takes that part out.
ifndef crossings_fourstate_simulate
crossings_fourstate_simulate = echo "no four-state simulator: include its make file" >&2; false
endif

$(CROSSINGS_BUILD)/fourstate_bad/rtl.done: $(ONE)/src.done
	rm -rf $(CROSSINGS_BUILD)/fourstate_bad/rtl
	mkdir -p $(CROSSINGS_BUILD)/fourstate_bad/rtl
	cp $(addprefix $(ONE_SRC)/rtl/,$(CROSSINGS_UNITS)) $(CROSSINGS_BUILD)/fourstate_bad/rtl/
	sed -i 's/^\( *assign core_request_echo_live = core_request_echo\) & reg_seen_n;/\1;/' \
	  $(CROSSINGS_BUILD)/fourstate_bad/rtl/minv_reset.sv
	! cmp -s $(ONE_SRC)/rtl/minv_reset.sv $(CROSSINGS_BUILD)/fourstate_bad/rtl/minv_reset.sv
	touch $@

# $(call crossings_fourstate_run,rtl folder,build folder): sets status and log
crossings_fourstate_run = mkdir -p $(2) && printf '%s\n' $(call crossings_files,$(1)) > $(2)/files.f && \
	log=$(2)/run.log; ( $(call crossings_fourstate_simulate,$(2)/files.f) ) > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR|test|CROSSINGS)' $$log | head -8

.PHONY: crossings-fourstate crossings-fourstate-bad

crossings-fourstate: $(ONE)/src.done
	@$(call crossings_fourstate_run,$(abspath $(ONE_SRC))/rtl,$(CROSSINGS_BUILD)/fourstate); \
	test $$status -eq 0 && [ "$$(tail -n 1 $$log)" = "CROSSINGS PASS" ] && ! grep -q '^ERROR' $$log

crossings-fourstate-bad: $(CROSSINGS_BUILD)/fourstate_bad/rtl.done
	@$(call crossings_fourstate_run,$(CROSSINGS_BUILD)/fourstate_bad/rtl,$(CROSSINGS_BUILD)/fourstate_bad); \
	grep -q '^CROSSINGS FAIL' $$log && grep -q 'quiet (power-up): a side of the crossings is still in reset' $$log \
	  && echo "crossings-fourstate-bad: the copy failed at power-up as it must"
