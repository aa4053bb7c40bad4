# ============================================================================
# views.tcl : tile abstract and timing view of one corner
# ============================================================================

# One corner a session, so the fast view never takes the slow corner's
# clock-to-output delays. The constraints are read without port drivers.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)

# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extracted wires of the routed tile
set spef [file rootname $::env(VIEW_LIB_OUT)].spef
if {[info exists ::env(VIEW_SPEF_OUT)]} { set spef $::env(VIEW_SPEF_OUT) }
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min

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
