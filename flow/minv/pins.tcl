# ============================================================================
# pins.tcl : top pin placement
# ============================================================================

source $::env(MINV_FLOW)/pin_tracks.tcl
source $::env(MINV_FLOW)/minv/geometry.tcl

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set corner     2.0

# Tile row, as macros.tcl places it
set core        [$block getCoreArea]
set tile_master [$db findMaster minv_tile]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set pitch       [tile_pitch $tile_width $::env(TILE_CHANNEL)]
set row_x       [snap [expr {[$core xMin] / double($dbu) + 100 * 0.054}] $::macro_grid_x]
set row_y       [snap [expr {[$core yMin] / double($dbu) + 4 * 0.27}] $::macro_grid_y]
set row_top     [expr {$row_y + $tile_height}]

proc place_edge {pins layer edge positions} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width  [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
    set die_height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
    foreach pin $pins position $positions {
        switch $edge {
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# Gram input and core clock, north
# ----------------------------------------------------------------------------

# The Gram pins stand above the input banks, over tiles 0 to 3.
set gram [concat [bus_bits gram_tdata] [bus_bits gram_tuser] gram_tvalid gram_tlast gram_tready]
set west_half [expr {$row_x + 3 * $pitch + $tile_width}]
place_edge $gram M5 north [spread_tracks M5 $row_x $west_half [llength $gram]]

set middle [expr {$die_width / 2}]
place_edge {clk rst_n} M5 north [spread_tracks M5 [expr {$middle - 1}] [expr {$middle + 1}] 2]

# ----------------------------------------------------------------------------
# Inverse output, east
# ----------------------------------------------------------------------------

# Beside the streamer, above the tile row
set inverse [concat [bus_bits inv_tdata] [bus_bits inv_tuser] inv_tvalid inv_tlast inv_tready]
place_edge $inverse M4 east [spread_tracks M4 [expr {$row_top + 1}] [expr {$die_height - $corner}] [llength $inverse]]

# ----------------------------------------------------------------------------
# Register port and register clock, west
# ----------------------------------------------------------------------------

set register [concat reg_clk reg_rst_n reg_req reg_we [bus_bits reg_addr] [bus_bits reg_wdata] \
                reg_ack [bus_bits reg_rdata]]
place_edge $register M4 west [spread_tracks M4 [expr {$row_top + 1}] [expr {$die_height - $corner}] [llength $register]]

# ----------------------------------------------------------------------------
# Test, south
# ----------------------------------------------------------------------------

# The pins of tile k's chains stand right under the tile's own scan pins.
for {set k 0} {$k < 8} {incr k} {
    for {set c 0} {$c < 4} {incr c} {
        foreach bus {scan_in scan_out} {
            set box [[$tile_master findMTerm "$bus\[$c\]"] getBBox]
            set x [expr {$row_x + $k * $pitch + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set x [lindex [pin_tracks M5 [expr {$x - 0.03}] [expr {$x + 0.03}]] 0]
            place_edge [list "$bus\[[expr {4 * $k + $c}]\]"] M5 south [list $x]
        }
    }
}

# The top's own chains and the test controls use the margin west of tile 0.
set own [concat scan_en test_mode]
for {set port 32} {$port < 36} {incr port} { lappend own "scan_in\[$port\]" "scan_out\[$port\]" }
place_edge $own M5 south [spread_tracks M5 1.0 [expr {$row_x - 0.5}] [llength $own]]

check_pins_placed
