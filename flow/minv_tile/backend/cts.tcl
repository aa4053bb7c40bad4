# ============================================================================
# cts.tcl : clock tree settings for the slice columns
# ============================================================================

# Clock wires are priced as M5, where the trunks run, rather than at the
# platform's blended value, which is close to three times M5's resistance.
set_wire_rc -clock -layer M5

# A slice column holds four registers in each chain-bit band of 1.536 um, so
# a leaf cluster of 16 sinks spans four bands of one column, about 6 um tall.
# The diameter leaves room for the neighbouring column of the same stage.
set_cts_config \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -buf_list                     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size         16 \
    -sink_clustering_max_diameter 10

# Skew bound, in the form that the layout tool takes it
source $::env(MINV_ROOT)/tools/cts_skew.tcl
