# ============================================================================
# post_floorplan.tcl : tile scan flip-flops and reserved M6 band
# ============================================================================

source $::env(MINV_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Reserved M6 band
# ----------------------------------------------------------------------------

# The north part of the tile keeps TILE_RESERVED_M6 of its M6 tracks free of
# tile wiring and power, for the top's buses to the far tiles. The band lies
# along the edge next to the top's logic.
set block     [ord::get_db_block]
set die       [$block getDieArea]
set m6        [[ord::get_db_tech] findLayer M6]
set band_low  [expr {int([$die yMax] * (1.0 - $::env(TILE_RESERVED_M6)))}]
odb::dbObstruction_create $block $m6 [$die xMin] $band_low [$die xMax] [$die yMax]
set dbu [$block getDbUnitsPerMicron]
puts [format "Reserved M6 band: y %.3f to %.3f um" [expr {$band_low / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
