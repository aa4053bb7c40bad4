# ============================================================================
# config.mk : layout settings of the top
# ============================================================================

export DESIGN_NAME     = minv
export DESIGN_NICKNAME = minv
export SDC_FILE        = $(MINV_ROOT)/constraints/minv.sdc

include $(MINV_ROOT)/flow/common.mk

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export TILE_VIEWS        ?= $(MINV_ROOT)/build/minv_tile/views
export ADDITIONAL_LEFS    = $(TILE_VIEWS)/minv_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_WC_LIB_FILES = $(TILE_VIEWS)/minv_tile_WC.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export MACRO_BC_LIB_FILES = $(TILE_VIEWS)/minv_tile_BC.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS    = $(MACRO_WC_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from the tile row, the SRAM row and the top's own area
# (floorplan.tcl), and the macros are placed by query (macros.tcl).
export PRE_FLOORPLAN_TCL   = $(MINV_FLOW)/minv/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MINV_FLOW)/minv/macros.tcl
export TOP_UTILIZATION     = 50
export TILE_CHANNEL        = 10
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
export SCAN_CHAINS         = 4
export SCAN_FIRST_PORT     = 32
