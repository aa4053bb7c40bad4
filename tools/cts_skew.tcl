# ============================================================================
# cts_skew.tcl : skew bound of the tree builder
# ============================================================================

# laypnr's clock_tree_synthesis spends skew on data paths unless -max_skew
# bounds it. The flow takes CTS_ARGS after the pre-tree hook, so this sets it
# there. The bound is in ps.
set ::env(CTS_ARGS) "-max_skew $::env(TILE_MAX_SKEW)"
