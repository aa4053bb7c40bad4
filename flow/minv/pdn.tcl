# ============================================================================
# pdn.tcl : top power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5 and M6 straps feed the top's own cells. M7 crosses the tiles'
# M6 straps, and the M8 and M9 mesh carries power only and gives the pins.
# The M6 straps start above the tile row, since the tiles' own M6 lies below
# them, and the cells in the channels reach them over the M5 straps.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set row_top   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "minv_tile"} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
set m6_pitch  5.4
set m6_offset [expr {($row_top - [$core yMin]) / double($dbu) + 1.0}]
set m6_straps [expr {int(([$core yMax] - $row_top) / double($dbu) / $m6_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset $m6_offset -number_of_straps $m6_straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias above M6 need a wider cut pitch than pdngen gives, or they break the
# kit's via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# A tile's supply pins are its M6 straps, which the core grid's M7 crosses.
define_pdn_grid -name tiles -macro -cells minv_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Turned, the SRAM's M4 supply pins run north to south, so M6 straps cross
# them over the macro and join them to the core grid's M7.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
