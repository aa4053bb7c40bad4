# ============================================================================
# eco.mk : ECO 1 on the routed top of release 1.0
# ============================================================================

ECO1         := $(BUILD)/minv_eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL     := $(patsubst $(RTL_DIR)/%,$(ECO1_SRC)/rtl/%,$(sort $(wildcard $(RTL_DIR)/*.sv)))
TB_FILES     := $(sort $(wildcard tb/*.sv tb/*.mk tb/*.sh tb/models/*.sv))

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# A patch that no longer applies exactly stops the build, since fuzz is off.
.PHONY: eco1-sources
eco1-sources: $(ECO1)/src.done

$(ECO1)/src.stamp: FORCE
	$(call stamp,$(sort $(wildcard $(RTL_DIR)/*.sv)) $(TB_FILES) $(ECO1_PATCHES))

$(ECO1)/src.done: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(RTL_DIR) $(ECO1_SRC)/rtl
	cp -r tb $(ECO1_SRC)/tb
	for patch_file in $(ECO1_PATCHES); do \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO1_SRC) -i $(abspath .)/$$patch_file || exit 1; \
	done
	touch $@

$(ECO1_RTL): $(ECO1)/src.done

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------

.PHONY: synth-eco1
synth-eco1: $(ECO1)/synth/minv.v

$(ECO1)/synth.stamp: FORCE $(ECO1)/src.done
	$(call stamp,$(ECO1_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk)

$(ECO1)/synth/minv.v: $(ECO1)/synth.stamp
	$(call synthesize,minv,$(ECO1)/synth,$(TOP_SDC),$(ECO1_RTL),minv_tile,$(SRAM_LIB))
