# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The constraints count port delays from the mean clock arrival, which exists
# only once the tree is built, so they are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(MINV_TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree figures for the run records
report_clock_skew
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
