# ============================================================================
# top_cts.tcl : tree builder and repair settings of the top
# ============================================================================

# laypnr's clock_tree_synthesis spends skew on data paths unless -max_skew
# bounds it, and the tile clock pins must stay within the skew that the tiles'
# hold budgets assume. The flow takes CTS_ARGS after the pre-tree hook, so this
# sets it there. The bound is in ps.
#
# The builder takes its slew aim from the libraries unless told, and on the
# two-lane top of run 34 it left a leaf buffer 58 um from its 33 registers,
# whose clock pins sign-off read at 80.8 ps at TT (limit 60). -max_sink_slew
# gives it a limit at the register pins (ps), of which it aims at 4/5.
set ::env(CTS_ARGS) "-max_skew $::env(TOP_MAX_SKEW) -max_sink_slew $::env(TOP_MAX_SINK_SLEW) -apply_ndr half"

# laypnr's repair buffers every net into or over a hardened block against
# crosstalk, which no limit of the design asks for. On the top's first global
# route that put 13,642 buffers into 13,078 nets (RSZ-9972). The setting is
# kept in the database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
