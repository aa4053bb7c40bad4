# ============================================================================
# stages.mk : clock tree and routing settings of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's skew is bounded, so that it is not spent on data paths.
export PRE_CTS_TCL        = $(MINV_FLOW)/minv_tile/backend/cts.tcl
export TILE_MAX_SKEW      = 20

# Port budgets follow the tree, so repair waits for the constraints to be
# read again in the hook (the flow has unset SDC_FILE by then).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(MINV_FLOW)/minv_tile/backend/post_cts.tcl
export MINV_TILE_SDC      = $(MINV_ROOT)/constraints/minv_tile.sdc

# The top times the tile flat a few ps worse for hold than the tile alone.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 10
