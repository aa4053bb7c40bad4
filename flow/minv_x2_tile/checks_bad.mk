# ============================================================================
# checks_bad.mk : tile checks' bad inputs and the root unit's proofs
# ============================================================================

# Include after tests/bench/checks.mk (checked_bench, BENCH_CHECKS_OUT) and
# after the Makefile's expect_fail.
TILE_BAD    := $(BENCH_CHECKS_OUT)/tile_bad
TILE_PROOFS := $(BUILD)/tile_proofs

.PHONY: tile-checks-bad tile-proofs tile-proofs-bad

# ----------------------------------------------------------------------------
# Bad inputs of the tile's bound checks
# ----------------------------------------------------------------------------

# Each copies one file of the derivative's RTL with one fault and runs one
# test of the checked bench, which must fail with the check's message.
TILE_BAD_CASES := root pivot lane store read valid equal length

TILE_BAD_FILE_root   := minv_tile_rsqrt.sv
TILE_BAD_EDIT_root   := s/(seed +<= RSQRT_SEED\[index\]);/\1 >> 2;/
TILE_BAD_RUN_root    := workload
TILE_BAD_MSG_root    := .tile refined root at least 2^21. failed

TILE_BAD_FILE_pivot  := minv_tile.sv
TILE_BAD_EDIT_pivot  := s/\.in_value  \(pivot_value\),/.in_value  ({pivot_value.sat, pivot_value.clamp, pivot_value.exponent, pivot_value.im, pivot_value.re >>> 1}),/
TILE_BAD_RUN_pivot   := workload
TILE_BAD_MSG_pivot   := .tile pivot normalized or clamped. failed

# Every negative real sum leaves -1 at the grid.
TILE_BAD_FILE_lane   := minv_tile_lane.sv
TILE_BAD_EDIT_lane   := s/(assign aligned_re_next = )(kept_re \+ shifted_re);/\1(\2) >>> 48;/
TILE_BAD_RUN_lane    := workload
TILE_BAD_MSG_lane    := .lane sum zero or outside \[-2, 1\] at the grid. failed

# The store released again by every write that finds a column in it
TILE_BAD_FILE_store  := minv_tile.sv
TILE_BAD_EDIT_store  := s/\.release_oldest \(store_release\),/.release_oldest (store_release || (store_write \&\& !store_empty)),/
TILE_BAD_RUN_store   := workload
TILE_BAD_MSG_store   := .store write and release in separate cycles. failed

# Tile 7 scales from an empty store after reset.
TILE_BAD_FILE_read   := minv_tile_west.sv
TILE_BAD_EDIT_read   := s/ && !store_empty\)\);/));/
TILE_BAD_RUN_read    := workload
TILE_BAD_MSG_read    := .store read only while it holds a column. failed

# Mutant 90 itself: east_out_valid without its reset
TILE_BAD_FILE_valid  := minv_tile.sv
TILE_BAD_EDIT_valid  := /if \(!reset_n\) begin/{N;s/if \(!reset_n\) begin(\n +east_out_valid <= )/if (!1) begin\1/}
TILE_BAD_RUN_valid   := core_resets
TILE_BAD_MSG_valid   := .tile valid outputs low after a reset edge. failed

# Tile 7 leaves reset a cycle ahead of the others.
TILE_BAD_FILE_equal  := minv_reset.sv
TILE_BAD_EDIT_equal  := s/(tile_rst_n +<= )\{8\{core_root_n\}\};/\1{core_sync_n, {7{core_root_n}}};/
TILE_BAD_RUN_equal   := workload
TILE_BAD_MSG_equal   := .tile resets equal. failed

# Every tile reset five cycles short, so a core reset of six cycles reaches
# the tiles as one.
TILE_BAD_FILE_length := minv_reset.sv
TILE_BAD_EDIT_length := s/(logic core_root_n;)/\1\n  logic [4:0] root_history;/; s/(tile_rst_n +<= )\{8\{core_root_n\}\};/\1{8{core_root_n | (|root_history)}};\n    root_history <= {root_history[3:0], core_root_n};/
TILE_BAD_RUN_length  := core_resets
TILE_BAD_MSG_length  := .tile reset two cycles or longer. failed

$(TILE_BAD)/%/rtl.sv: $(X2)/src.done flow/minv_x2_tile/checks_bad.mk
	mkdir -p $(@D)/rtl
	sed -E '$(TILE_BAD_EDIT_$*)' $(X2_SRC)/rtl/$(TILE_BAD_FILE_$*) > $(@D)/rtl/$(TILE_BAD_FILE_$*)
	! cmp -s $(@D)/rtl/$(TILE_BAD_FILE_$*) $(X2_SRC)/rtl/$(TILE_BAD_FILE_$*)
	touch $@

.PRECIOUS: $(TILE_BAD)/%/rtl.sv

tile-checks-bad: $(addprefix tile-checks-bad-,$(TILE_BAD_CASES))

tile-checks-bad-%: $(TILE_BAD)/%/rtl.sv $(BENCH_CHECKS)
	$(call expect_fail,$(checked_bench) --design designs/minv_x2.json --model $(X2_SRC)/tb/models/fakeram_256x64.sv \
	  --checks $(BENCH_CHECKS) --replace $(TILE_BAD)/$*/rtl/$(TILE_BAD_FILE_$*) --runs $(TILE_BAD_RUN_$*) \
	  --out $(TILE_BAD)/$*/bench,$(TILE_BAD)/$*.log,$(TILE_BAD_MSG_$*))

# ----------------------------------------------------------------------------
# Reciprocal square root proofs
# ----------------------------------------------------------------------------

# Mutant 15 (release 1.1: 18): bit 17 of the rounded root stuck at 1 in its
# comparison with 2^23 - 1. Both releases share the unit's text.
TILE_RSQRT := $(X2_SRC)/rtl/minv_tile_rsqrt.sv

$(TILE_PROOFS)/rsqrt_%.sv: $(X2)/src.done
	mkdir -p $(@D)
	sed -E "s/\(rounded > 26'h7FFFFF\)/((rounded | 26'h$(TILE_RSQRT_BIT_$*)) > 26'h7FFFFF)/" $(TILE_RSQRT) > $@
	! cmp -s $@ $(TILE_RSQRT)

TILE_RSQRT_BIT_m15 := 0020000
TILE_RSQRT_BIT_bad := 0800000

tile-proofs: $(TILE_PROOFS)/rsqrt_m15.sv
	cmp $(TILE_RSQRT) $(RTL_DIR)/minv_tile_rsqrt.sv
	tests/proofs/tile_rsqrt_equiv.sh $(X2_SRC)/rtl/minv_pkg.sv $(TILE_RSQRT) $< $(TILE_PROOFS)/m15
	$(PYTHON) tests/proofs/tile_rsqrt_range.py > $(TILE_PROOFS)/range.log; \
	  status=$$?; cat $(TILE_PROOFS)/range.log; exit $$status

# Bit 23 stuck at 1 forces the limit, and one seed entry cut to 300 takes its
# interval's roots below 2^21.
tile-proofs-bad: $(TILE_PROOFS)/rsqrt_bad.sv
	$(call expect_fail,tests/proofs/tile_rsqrt_equiv.sh $(X2_SRC)/rtl/minv_pkg.sv $(TILE_RSQRT) $< $(TILE_PROOFS)/bad,$(TILE_PROOFS)/equiv_bad.log,PROOF FAIL: minv_tile_rsqrt)
	$(call expect_fail,$(PYTHON) tests/proofs/tile_rsqrt_range.py --seed-entry 255=300,$(TILE_PROOFS)/range_bad.log,inputs give a refined root below 2^21)
