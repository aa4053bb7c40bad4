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
# The SRAM's abstract is a copy with its pin edge opened to vias
# (scripts/sram_lef.py), since turned pins are reached from M5 only.
export SRAM_LEF          ?= $(MINV_ROOT)/build/minv/sram/fakeram_256x64.lef
export ADDITIONAL_LEFS    = $(TILE_VIEWS)/minv_tile.lef $(SRAM_LEF)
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

# The rails' via stacks to M7 are kept to the channels between the tiles.
export POST_PDN_TCL        = $(MINV_FLOW)/minv/pdn_post.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
export SCAN_CHAINS         = 4
export SCAN_FIRST_PORT     = 32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built without repair. The hook after it puts the SRAMs on the
# register tree, reads the constraints again for the port budgets and then
# repairs timing. SDC_FILE is cleared by then, so the path has a name of its
# own.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MINV_FLOW)/minv/cts_pre.tcl
export POST_CTS_TCL           = $(MINV_FLOW)/minv/cts_post.tcl
export MINV_SDC               = $(MINV_ROOT)/constraints/minv.sdc

# Skew is bounded (ps), or the builder spends it on data paths, and the tiles'
# clock pins must stay within the skew that their hold budgets assume.
export TOP_MAX_SKEW           = 30

# Slew limit at the registers' clock pins for the tree builder (ps), which
# aims at 4/5 of it at the slow corner. Sign-off holds clock pins to 60 ps at
# the typical corner, where edges are faster than at the slow one.
export TOP_MAX_SINK_SLEW      = 75

# Repair
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 0

# Setup and hold are repaired once more on the extracted wires of the
# detailed route. The flow clears HOLD_SLACK_MARGIN in that stage, so the
# margins have names of their own (ps).
export POST_DETAIL_ROUTE_TCL   = $(MINV_ROOT)/tools/top_route.tcl
export TOP_ROUTE_SETUP_MARGIN  = 5
export TOP_ROUTE_HOLD_MARGIN   = 8

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which stops the drop
# analysis of the final report.
export PRE_FINAL_REPORT_TCL   = $(MINV_FLOW)/minv/final_pre.tcl

# The tile's GDS is merged in, and the SRAM has none in the kit.
export TILE_GDS               ?= $(MINV_ROOT)/build/minv_tile/orfs/results/asap7/minv_tile/base/6_final.gds
export ADDITIONAL_GDS          = $(TILE_GDS)
export GDS_ALLOW_EMPTY         = fakeram_256x64
