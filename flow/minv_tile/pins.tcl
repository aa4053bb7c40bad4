# ============================================================================
# pins.tcl : tile pin placement
# ============================================================================

source $::env(MINV_FLOW)/pin_tracks.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set corner     2.0

# ----------------------------------------------------------------------------
# Chain pins, west and east
# ----------------------------------------------------------------------------

# Bit i of the forward and back chains share a pair of tracks on both edges,
# so a tile's east_out_data[i] meets its neighbour's west_in_data[i] on one
# straight wire. The valid bits sit above bit 63.
set west {}
set east {}
foreach in [concat [bus_bits west_in_data] west_in_valid] \
        out [concat [bus_bits west_out_data] west_out_valid] \
        east_out [concat [bus_bits east_out_data] east_out_valid] \
        east_in [concat [bus_bits east_in_data] east_in_valid] {
    lappend west $in $out
    lappend east $east_out $east_in
}

set rows [spread_tracks M4 $corner [expr {$die_height - $corner}] [llength $west]]
foreach west_pin $west east_pin $east y $rows {
    place_pin -pin_name $west_pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east_pin -layer M4 -location [list $die_width $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Feed and result pins, north
# ----------------------------------------------------------------------------

# The feed comes from the launcher in the west of the top and results go to
# the collector in the east, so the feed takes the west half of the edge and
# the results the east half, with the clock between them.
set middle [expr {$die_width / 2}]
set feed   [concat [bus_bits feed_data] feed_valid [bus_bits tile_index]]
set result [concat rst_n result_valid [bus_bits result_data]]

set columns [spread_tracks M5 $corner [expr {$middle - 1.0}] [llength $feed]]
foreach pin $feed x $columns {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
}
set columns [spread_tracks M5 [expr {$middle + 1.0}] [expr {$die_width - $corner}] [llength $result]]
foreach pin $result x $columns {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
}
place_pin -pin_name clk -layer M5 -location [list [lindex [pin_tracks M5 $middle [expr {$middle + 0.1}]] 0] $die_height] \
    -force_to_die_boundary

# ----------------------------------------------------------------------------
# Test pins, south
# ----------------------------------------------------------------------------

set test [concat [bus_bits scan_in] scan_en test_mode [bus_bits scan_out]]
set columns [spread_tracks M5 $corner [expr {$die_width - $corner}] [llength $test]]
foreach pin $test x $columns {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
}

check_pins_placed
