# ============================================================================
# config.mk : layout settings of the tile
# ============================================================================

export DESIGN_NAME     = minv_tile
export DESIGN_NICKNAME = minv_tile
export SDC_FILE        = $(MINV_ROOT)/constraints/minv_tile.sdc

include $(MINV_ROOT)/flow/common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from the synthesized area (floorplan.tcl).
export PRE_FLOORPLAN_TCL  = $(MINV_FLOW)/minv_tile/floorplan.tcl
export TILE_UTILIZATION   = 56
export TILE_ASPECT        = 1.5
export TILE_RESERVED_M6   = 0.333

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Bit-slice placement of the datapath registers, fixed ahead of global
# placement once the script exists
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(wildcard $(MINV_FLOW)/minv_tile/slices.tcl)

export PLACE_DENSITY      = 0.65
export SCAN_CHAINS        = 4


# Clock tree, routing and finishing, kept apart so that they are no input of
# the floorplan and placement stages
include $(MINV_FLOW)/minv_tile/backend/stages.mk
