# ============================================================================
# config.mk : layout settings of the two-lane derivative's top
# ============================================================================

# The top's settings and scripts, with its design name (the module is minv
# at both lane counts). The outline follows from the derivative tile's
# abstract, the SRAM row and the top's own area by the same rule, and make
# passes the derivative tile's views, GDS and the SRAM abstract of this
# build.
include $(MINV_ROOT)/flow/minv/config.mk
