# ============================================================================
# macros.tcl : tile row and SRAM row of the top
# ============================================================================

source $::env(MINV_FLOW)/minv/geometry.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set tile_width  [expr {[[$db findMaster minv_tile] getWidth] / double($dbu)}]
set sram_width  [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set sram_height [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set row_height  0.27
set margin      [expr {4 * $row_height}]
set side        [expr {100 * 0.054}]
set pitch       [tile_pitch $tile_width $::env(TILE_CHANNEL)]

# ----------------------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------------------

# Tiles 0 to 7 from west to east along the south of the core
set row_x [snap [expr {$core_left + $side}] $::macro_grid_x]
set row_y [snap [expr {$core_bottom + $margin}] $::macro_grid_y]
for {set k 0} {$k < 8} {incr k} {
    place_macro -macro_name "g_tile\[$k\].u_tile" \
        -location [list [expr {$row_x + $k * $pitch}] $row_y] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# One SRAM above each tile, turned so that its pins face south: the input
# banks above tiles 0 to 3 and the output banks above tiles 4 to 7.
set sram_y [expr {floor(($core_top - $margin - $sram_height) / $::macro_grid_y) * $::macro_grid_y}]
for {set k 0} {$k < 8} {incr k} {
    set bank [expr {$k < 4 ? "g_input_bank\[$k\]" : "g_output_bank\[[expr {$k - 4}]\]"}]
    set x [snap [expr {$row_x + $k * $pitch + ($tile_width - $sram_width) / 2}] $::macro_grid_x]
    place_macro -macro_name "$bank.u_bank/u_macro" -location [list $x $sram_y] -orientation R90 -exact
}
