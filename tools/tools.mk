# ============================================================================
# tools.mk : synthesis and layout command lines
# ============================================================================

SYNTHESIS_EXE := gatesyn
LAYOUT_EXE    := /usr/local/bin/laypnr
THREADS       ?= 4

# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM

# Slow corner of the kit in the three threshold flavours
kit_libs     = $(foreach vt,LVT RVT SLVT, \
                 $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS   := $(call kit_libs,SS)
FAST_LIBS   := $(call kit_libs,FF)
SRAM_LIB    := $(KIT_LIB_DIR)/fakeram_256x64.lib

# Barred in synthesis: the weakest sizes (the kit's own bar, for routing),
# flip-flops without a scan twin or with the wrong edge or reset, latches,
# and scan flip-flops and clock gates, which come only by instance or by the
# scan step.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*

# Barred in layout: the same, but for scan flip-flops, which repair may size.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* ICG*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A folder in SYNTH_STAGES gets the inner stages of the run, which guide the
# equivalence check. The netlist is the same with or without it.
SYNTH_STAGES ?=

# $(call synthesize,top,output folder,constraints,sources,black boxes,macro libraries)
synthesize = mkdir -p $(2) && \
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_STAGES='$(SYNTH_STAGES)' \
	$(SYNTHESIS_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,config,work folder,netlist,flow targets,further settings)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	SYNTH_NETLIST_FILES=$(abspath $(3)) MINV_ROOT=$(CURDIR) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(5) $(4)

# $(call layout_tcl,script,log,arguments): a script in a layout session of its own
layout_tcl = $(LAYOUT_EXE) -threads $(THREADS) -exit $(1) $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

tool_versions:
	@$(SYNTHESIS_EXE) --version
	@$(LAYOUT_EXE) -version
