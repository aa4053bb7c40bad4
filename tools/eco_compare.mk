# ============================================================================
# eco_compare.mk : registers that the ECO's patch changes
# ============================================================================

# eqcheck compares the release's synthesized top with the patched one,
# register by register. Exit 1 with the list of differing registers is the
# expected answer; an equal pair, no answer or a refused input stops the ECO.
ECO1_COMPARE      := $(ECO1)/compare
ECO1_COMPARE_WALL ?= 600

$(ECO1_COMPARE)/report.json: $(TOP)/synth/minv.v $(ECO1)/synth/minv.v $(TILE_VIEWS)/minv_tile_WC.lib
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(TOP)/synth/minv.v $(@D)/in/release.v
	cp $(ECO1)/synth/minv.v $(@D)/in/patched.v
	cd -P $(@D) && timeout $$(( $(ECO1_COMPARE_WALL) + 120 )) eqcheck in/release.v in/patched.v --top minv \
	  $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIB) $(abspath $(TILE_VIEWS))/minv_tile_WC.lib) \
	  --paired --clock clk --clock reg_clk --threads $(THREADS) --wall $(ECO1_COMPARE_WALL) \
	  --report report.json.new --log compare.log > run.log 2>&1; \
	status=$$?; head -12 run.log; \
	if [ $$status -ne 1 ]; then echo "$@: eqcheck exit $$status, where 1 (registers differ) was expected" >&2; exit 1; fi
	mv $@.new $@
