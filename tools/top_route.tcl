# ============================================================================
# top_route.tcl : hold repair of the top on its routed wires
# ============================================================================

# Detailed routing left hold misses of up to 6 ps at the fast corner on scan
# hops that global routing had met, as sign-off's extraction sees them.
# laypnr's repair_routed_timing repairs hold on extracted wires and routes
# its changes again.
repair_routed_timing -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
