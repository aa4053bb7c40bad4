# ============================================================================
# config.mk : layout settings of the two-lane derivative's tile
# ============================================================================

# The one-lane tile's settings and scripts, with its design name (the module
# is minv_tile at both lane counts). The outline follows from the
# synthesized area by the same rule (56%, 1.5:1, flip-flops at their scan
# size).
include $(MINV_ROOT)/flow/minv_tile/config.mk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Both lanes' stages, lane 0 beside lane 1 (slice_groups.tcl). The taller
# tile spreads the chain pins further apart, so each band holds about seven
# rows against five or six at one lane, and a column takes five of them.
export SLICE_GROUPS          = $(MINV_FLOW)/minv_x2_tile/slice_groups.tcl
export SLICE_ROWS_PER_COLUMN = 5
