# ============================================================================
# config.mk : layout settings of the two-lane derivative's top
# ============================================================================

# The top's settings and scripts, with its design name (the module is minv
# at both lane counts). The outline follows from the derivative tile's
# abstract, the SRAM row and the top's own area by the same rule, and make
# passes the derivative tile's views, GDS and the SRAM abstract of this
# build.
include $(MINV_ROOT)/flow/minv/config.mk

# The clk inputs' budgets are lengthened in layout by this margin (ps), since
# the layout timer placed the mean arrival of clk 32 ps earlier than sign-off
# at SS, and the inv_tready paths then missed setup by up to 17.5 ps in
# sign-off while meeting it in layout (runs 35 and 36). See constraints/minv.sdc.
export MINV_INPUT_MARGIN      = 40
