# ============================================================================
# pdn.tcl : tile power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------

# The M6 straps are the tile's power pins, and they stop below the band that
# is kept for the top, so their count follows from the height below it.
#
# The band's cells are fed through the M5 straps alone, up to 35 um from the
# last M6 strap. With straps of 0.12 um every 5.4 um the static drop there
# reached 3.4% against the tile's 1.0%, so M5 carries 0.408 um straps every
# 2.7 um, a third of its tracks.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set band_low   [expr {[[$block getDieArea] yMax] * (1.0 - $::env(TILE_RESERVED_M6)) / $dbu}]
set m6_pitch   5.4
set m6_offset  0.513
set m6_width   0.288
set core_low   [expr {[$core yMin] / double($dbu)}]
set m6_straps  [expr {int(($band_low - $core_low - $m6_offset - $m6_width) / $m6_pitch) + 1}]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch \
    -offset $m6_offset -number_of_straps $m6_straps
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
