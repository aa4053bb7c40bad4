# ============================================================================
# final_pre.tcl : resistance of the top metals for the drop analysis
# ============================================================================

# The platform leaves M8 and M9 without resistance (PSM-0021). The values are
# those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
