# ============================================================================
# views.tcl : tile abstract and timing view of one corner
# ============================================================================

# One corner a session, so the fast view never takes the slow corner's
# clock-to-output delays. The constraints are read without port drivers.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name minv_tile_$::env(VIEW_CORNER) -cell_name minv_tile $::env(VIEW_LIB_OUT)
# The tile's own blockage of the reserved M6 band stays out of the abstract,
# so the top can route its buses there.
if {[info exists ::env(VIEW_LEF_OUT)]} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $::env(VIEW_LEF_OUT)
}
