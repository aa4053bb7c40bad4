# ============================================================================
# geometry.tcl : tile row and SRAM row of the top
# ============================================================================

# Macro origins sit where the rows meet the M4 and M5 tracks, so that pins
# that face each other across a channel share a track.
set ::macro_grid_x 0.432
set ::macro_grid_y 2.16

# Tile pitch with a channel of at most max_channel
proc tile_pitch {tile_width max_channel} {
    expr {floor(($tile_width + $max_channel) / $::macro_grid_x + 1e-9) * $::macro_grid_x}
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
